{
  "top": "dibba_rsc",
  "files": [
    "rtl/rsc_sync.v",
    "rtl/rsc_reset_sync.v",
    "rtl/rsc_clock_gate.v",
    "rtl/rsc_sram_clock_gate.v",
    "rtl/rsc_sram_256x256.v",
    "rtl/rsc_ingest.v",
    "rtl/rsc_symbol_buffer.v",
    "rtl/rsc_regen_phi_rom.v",
    "rtl/rsc_regen_nzc_rom.v",
    "rtl/rsc_regen_shift_rom.v",
    "rtl/rsc_regen_divider.v",
    "rtl/rsc_regen_setup.v",
    "rtl/rsc_regen_slot.v",
    "rtl/rsc_regen.v",
    "rtl/rsc_twiddle_rom.v",
    "rtl/rsc_tap_lane.v",
    "rtl/rsc_tap_array.v",
    "rtl/rsc_window.v",
    "rtl/rsc_egress.v",
    "rtl/rsc_revision.v",
    "rtl/rsc_sequencer.v",
    "rtl/rsc_reg_port.v",
    "rtl/dibba_rsc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dibba_rsc_tb",
    "files": [
      "tb/dibba_rsc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "RSC_SPEED_GRADE=0"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dmrs_sizes",
      "+test=srs",
      "+test=hopping",
      "+test=collisions",
      "+test=overlap",
      "+test=passthrough +stall=30 +seed=1",
      "+test=collisions +stall=50 +seed=2",
      "+test=passthrough +reset=core",
      "+test=passthrough +reset=reg",
      "+test=passthrough +reset=min",
      "+test=passthrough +reset=transfer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rsc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
