// Differential decoding of one lane group into the registered output quadrants.
// In differential mode a data lane is sent as its quadrant minus that of the data lane
// before it. The pilot lane is skipped in that chain and always keeps its own quadrant,
// and the first data lane of the group is taken against the link from the group before.
module cpr_decider (
  input  logic            clk,
  input  logic [1:0]      link_quadrant,
  input  logic [7:0][1:0] quadrant,
  input  logic            differential,
  input  logic            pilot,
  input  logic [2:0]      pilot_lane,
  output logic [7:0][1:0] decoded
);

  // Pilot lane mask
  logic [7:0] is_pilot;

  for (genvar lane = 0; lane < 8; lane++) begin : g_pilot
    assign is_pilot[lane] = pilot && (pilot_lane == 3'(lane));
  end

  // Reference quadrants
  logic [7:0][1:0] reference;

  assign reference[0] = link_quadrant;
  assign reference[1] = is_pilot[0] ? link_quadrant : quadrant[0];

  for (genvar lane = 2; lane < 8; lane++) begin : g_reference
    assign reference[lane] = is_pilot[lane-1] ? quadrant[lane-2] : quadrant[lane-1];
  end

  // Decode
  for (genvar lane = 0; lane < 8; lane++) begin : g_decode
    logic [1:0] offset;

    assign offset = (differential && !is_pilot[lane]) ? reference[lane] : 2'd0;

    always_ff @(posedge clk) begin
      decoded[lane] <= quadrant[lane] - offset;
    end
  end

endmodule
