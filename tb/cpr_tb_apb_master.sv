// APB4 master for the testbench
module cpr_tb_apb_master (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT_CYCLES = 200;

  // Outcome of the last transfer
  logic [31:0] read_data;
  logic        error;
  logic        aborted;
  logic        timed_out;
  int          waits;
  realtime     setup_time;
  realtime     done_time;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  task automatic idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = '0;
  endtask

  // Inputs change 1 ns after the rising edge and pready is sampled at the
  // falling edge before the edge that completes the transfer. With
  // aligned set, the caller stands just after a rising edge and the setup
  // phase starts at once.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input logic aligned);
    logic ready;
    logic [31:0] sampled_data;
    logic sampled_error;

    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    timed_out = 1'b0;
    waits = 0;

    if (!aligned) begin
      @(posedge apb_pclk);
      #1ns;
    end

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'($urandom);
    @(posedge apb_pclk);
    setup_time = $realtime;
    #1ns;

    // Access phase
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      ready = apb_pready;
      sampled_data = apb_prdata;
      sampled_error = apb_pslverr;
      if (!apb_presetn) begin
        aborted = 1'b1;
        idle();
        break;
      end
      @(posedge apb_pclk);
      if (ready) begin
        done_time = $realtime;
        read_data = sampled_data;
        error = sampled_error;
        #1ns;
        idle();
        break;
      end
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        #1ns;
        idle();
        break;
      end
    end
  endtask

endmodule
