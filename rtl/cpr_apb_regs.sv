// APB4 slave for the thresholds and slip counters, with both clock crossings.
// A THRESHOLD write holds the register and toggles a load request into clk. A
// counter read toggles a snapshot request, the core copies all three counters
// and toggles back. Each core end follows its request toggle through any
// reset, so neither side can be left waiting for a toggle that never comes.
module cpr_apb_regs #(
  parameter int NUM_PHASES = cpr_pkg::NUM_PHASES
) (
  // apb_pclk domain
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_rst_n,
  input  logic        apb_core_running,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_apb_rst_n,
  input  logic [15:0] slip_count,
  input  logic [15:0] missing_pilot_count,
  input  logic [15:0] ambiguous_count,
  output logic [3:0]  threshold,
  output logic [3:0]  slip_weight,
  output logic [3:0]  ambiguity_band,
  output logic [1:0]  leak
);

  // leak 1, ambiguity_band 1, slip_weight 8, threshold 8
  localparam logic [13:0] THRESHOLD_DEFAULT = 14'h1188;

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h002;
  localparam logic [9:0] WORD_SLIP = 10'h004;
  localparam logic [9:0] WORD_MISSING_PILOT = 10'h005;
  localparam logic [9:0] WORD_AMBIGUOUS = 10'h006;

  // Address decode
  logic [9:0] word;
  logic       select_id;
  logic       select_status;
  logic       select_threshold;
  logic       select_counter;
  logic       select_mapped;

  assign word = apb_paddr[11:2];
  assign select_id = word == WORD_ID;
  assign select_status = word == WORD_STATUS;
  assign select_threshold = word == WORD_THRESHOLD;
  assign select_counter = word == WORD_SLIP || word == WORD_MISSING_PILOT || word == WORD_AMBIGUOUS;
  assign select_mapped = select_id || select_status || select_threshold || select_counter;

  // Transfer phases
  logic setup;
  logic waiting;
  logic active;

  assign setup = apb_psel && !apb_penable;
  assign waiting = apb_psel && apb_penable && !apb_pready;
  assign active = setup || waiting;

  // Threshold request side
  logic [13:0] threshold_word;
  logic [13:0] threshold_written;
  logic        load_request;
  logic        load_ack;
  logic        load_busy;
  logic        reload_pending;
  logic        write_threshold;
  logic        send_reload;
  logic        load_toggle;

  // A write takes effect at the edge that raises apb_pready, one cycle before
  // it completes. The busy check and the reload then decide on the same edge.
  assign load_busy = load_request != load_ack;
  assign write_threshold = active && apb_pwrite && select_threshold && !load_busy;
  assign send_reload = reload_pending && apb_core_rst_n && !load_busy;
  assign load_toggle = write_threshold || send_reload;

  assign threshold_written[7:0] = apb_pstrb[0] ? apb_pwdata[7:0] : threshold_word[7:0];
  assign threshold_written[13:8] = apb_pstrb[1] ? apb_pwdata[13:8] : threshold_word[13:8];

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      threshold_word <= THRESHOLD_DEFAULT;
    end else if (write_threshold) begin
      threshold_word <= threshold_written;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      load_request <= 1'b0;
    end else if (load_toggle) begin
      load_request <= !load_request;
    end
  end

  // A toggle sent before the core is seen out of reset may be dropped there,
  // so we keep the reload pending until one is sent afterwards.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      reload_pending <= 1'b0;
    end else if (!apb_core_rst_n) begin
      reload_pending <= 1'b1;
    end else if (load_toggle) begin
      reload_pending <= 1'b0;
    end
  end

  // Snapshot request side
  logic        snapshot_request;
  logic        snapshot_ack;
  logic        snapshot_idle;
  logic        snapshot_sent;
  logic        read_counter;
  logic        counter_error;
  logic        counter_done;
  logic        send_snapshot;
  logic [15:0] slip_snapshot;
  logic [15:0] missing_pilot_snapshot;
  logic [15:0] ambiguous_snapshot;
  logic [15:0] counter_value;

  assign snapshot_idle = snapshot_request == snapshot_ack;
  assign read_counter = active && !apb_pwrite && select_counter;
  assign counter_error = read_counter && !apb_core_running;
  assign counter_done = read_counter && apb_core_running && snapshot_idle && snapshot_sent;
  assign send_snapshot = read_counter && apb_core_running && snapshot_idle && !snapshot_sent;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (send_snapshot) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      snapshot_sent <= 1'b0;
    end else if (send_snapshot) begin
      snapshot_sent <= 1'b1;
    end else if (counter_done || counter_error || !apb_psel) begin
      snapshot_sent <= 1'b0;
    end
  end

  always_comb begin
    case (word)
      WORD_SLIP: counter_value = slip_snapshot;
      WORD_MISSING_PILOT: counter_value = missing_pilot_snapshot;
      default: counter_value = ambiguous_snapshot;
    endcase
  end

  // Response
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = {24'h435052, 8'(NUM_PHASES)};
    end
    if (select_status) begin
      read_data[1:0] = {load_busy || reload_pending, !apb_core_running};
    end
    if (select_threshold) begin
      read_data[13:0] = threshold_word;
    end
    if (counter_done) begin
      read_data[15:0] = counter_value;
    end
  end

  // A transfer whose setup phase fell in the APB start-up is answered from its
  // access phase, so the immediate registers answer in either phase.
  assign respond = (active && !(apb_pwrite ? select_threshold : select_counter))
                || write_threshold
                || counter_error
                || counter_done;
  assign respond_error = (active && !select_mapped)
                      || (active && apb_pwrite && select_mapped && !select_threshold)
                      || counter_error;
  assign respond_data = apb_pwrite || respond_error ? 32'h0 : read_data;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && respond_error;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (respond) begin
      apb_prdata <= respond_data;
    end
  end

  // Threshold copy in clk
  logic        core_leaf_rst_n;
  logic        core_load_request;
  logic        core_load_seen;
  logic [13:0] core_threshold_word;

  always_ff @(posedge clk) begin
    core_leaf_rst_n <= core_rst_n;
  end

  cpr_sync u_load_request_sync (
    .clk  (clk),
    .clear(!core_apb_rst_n),
    .d    (load_request),
    .q    (core_load_request)
  );

  // The seen flag follows the request even during a core reset, so no stale
  // toggle is left to load once the reset ends.
  always_ff @(posedge clk) begin
    if (!core_apb_rst_n) begin
      core_load_seen <= 1'b0;
    end else begin
      core_load_seen <= core_load_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_leaf_rst_n || !core_apb_rst_n) begin
      core_threshold_word <= THRESHOLD_DEFAULT;
    end else if (core_load_request != core_load_seen) begin
      core_threshold_word <= threshold_word;
    end
  end

  assign threshold = core_threshold_word[3:0];
  assign slip_weight = core_threshold_word[7:4];
  assign ambiguity_band = core_threshold_word[11:8];
  assign leak = core_threshold_word[13:12];

  cpr_sync u_load_ack_sync (
    .clk  (apb_pclk),
    .clear(!apb_rst_n),
    .d    (core_load_seen),
    .q    (load_ack)
  );

  // Counter snapshot in clk
  logic core_snapshot_request;
  logic core_snapshot_seen;

  cpr_sync u_snapshot_request_sync (
    .clk  (clk),
    .clear(!core_apb_rst_n),
    .d    (snapshot_request),
    .q    (core_snapshot_request)
  );

  always_ff @(posedge clk) begin
    if (!core_apb_rst_n) begin
      core_snapshot_seen <= 1'b0;
    end else begin
      core_snapshot_seen <= core_snapshot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (core_snapshot_request != core_snapshot_seen) begin
      slip_snapshot <= slip_count;
      missing_pilot_snapshot <= missing_pilot_count;
      ambiguous_snapshot <= ambiguous_count;
    end
  end

  cpr_sync u_snapshot_ack_sync (
    .clk  (apb_pclk),
    .clear(!apb_rst_n),
    .d    (core_snapshot_seen),
    .q    (snapshot_ack)
  );

  // Ignored bus bits
  logic unused_bus;

  assign unused_bus = ^{apb_paddr[1:0], apb_pwdata[31:14], apb_pstrb[3:2], apb_pprot};

endmodule
