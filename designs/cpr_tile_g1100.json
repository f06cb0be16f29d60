{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_phase_table_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_bps_cost.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_decider.sv",
    "rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": null,
  "bench": {
    "top": "azalea_cpr_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/cpr_sram_64x256.sv",
      "rtl/cpr_reset_control.sv",
      "rtl/cpr_input_stage.sv",
      "rtl/cpr_feeder.sv",
      "rtl/cpr_delay_line.sv",
      "rtl/cpr_phase_network.sv",
      "rtl/cpr_pilot_check.sv",
      "rtl/cpr_slip_estimator.sv",
      "rtl/cpr_output_stage.sv",
      "rtl/cpr_apb_regs.sv",
      "rtl/azalea_cpr.sv",
      "tb/cpr_tb_apb_master.sv",
      "tb/cpr_tb_scoreboard.sv",
      "tb/azalea_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=slips +apb_phase_ps=250",
      "+test=registers +case=clipped +apb_phase_ps=600",
      "+test=reset_core +apb_phase_ps=0",
      "+test=reset_core +reset_read=after +apb_phase_ps=450",
      "+test=reset_apb +apb_phase_ps=150",
      "+test=reset_apb +apb_phase_ps=800",
      "+test=thresholds +apb_phase_ps=0",
      "+test=thresholds +apb_phase_ps=330",
      "+test=thresholds +apb_phase_ps=670",
      "+test=restart +apb_phase_ps=500"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/cpr_tile_g1100.func.sdc",
      "constraints/cpr_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
