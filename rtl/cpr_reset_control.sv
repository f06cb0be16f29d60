// We synchronize each raw reset in its own domain, register it once as the
// root, and pass the roots into the other domain. After a core reset a fixed
// count keeps the input closed until the vector sampled at E + 72, where E is
// the first clk edge that samples rst_n high.
module cpr_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,

  // clk domain
  output logic core_rst_n,
  output logic core_running,
  output logic core_apb_rst_n,

  // apb_pclk domain
  output logic apb_rst_n,
  output logic apb_core_rst_n,
  output logic apb_core_running
);

  // The count reaches 1 at E + 3. core_running is set at E + 71 so that R1
  // takes the vector sampled at E + 72. The reset shown to the APB domain
  // rises at E + 16, which keeps it low for at least 14 clk cycles, so the
  // APB side sees even a one-cycle core reset and reloads the thresholds.
  localparam int HOLD_LAST = 13;
  localparam int STARTUP_LAST = 68;

  // Core reset root
  logic core_sync_rst_n;

  cpr_sync u_core_rst_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    (rst_n),
    .q    (core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  // Start-up count
  logic [6:0] startup_count;
  logic       core_hold_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= '0;
    end else if (!core_running) begin
      startup_count <= startup_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_hold_rst_n <= 1'b0;
    end else if (startup_count == 7'(HOLD_LAST)) begin
      core_hold_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else if (startup_count == 7'(STARTUP_LAST)) begin
      core_running <= 1'b1;
    end
  end

  // APB reset root
  logic apb_sync_rst_n;

  cpr_sync u_apb_rst_sync (
    .clk  (apb_pclk),
    .clear(1'b0),
    .d    (apb_presetn),
    .q    (apb_sync_rst_n)
  );

  always_ff @(posedge apb_pclk) begin
    apb_rst_n <= apb_sync_rst_n;
  end

  // Views of each reset in the other domain
  cpr_sync u_apb_rst_to_core (
    .clk  (clk),
    .clear(1'b0),
    .d    (apb_rst_n),
    .q    (core_apb_rst_n)
  );

  cpr_sync u_core_rst_to_apb (
    .clk  (apb_pclk),
    .clear(1'b0),
    .d    (core_hold_rst_n),
    .q    (apb_core_rst_n)
  );

  cpr_sync u_core_running_to_apb (
    .clk  (apb_pclk),
    .clear(1'b0),
    .d    (core_running),
    .q    (apb_core_running)
  );

endmodule
