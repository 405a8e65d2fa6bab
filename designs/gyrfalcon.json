{
  "top": "gyrfalcon",
  "files": [
    "rtl/gyrfalcon_pkg.sv",
    "rtl/access_port.sv",
    "rtl/bank.sv",
    "rtl/bank_clock_control.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bank_memory.sv",
    "rtl/bin_location.sv",
    "rtl/clock_gate.sv",
    "rtl/commutator.sv",
    "rtl/fill_port.sv",
    "rtl/lane.sv",
    "rtl/link_port.sv",
    "rtl/pass_control.sv",
    "rtl/path_store.sv",
    "rtl/peak_search.sv",
    "rtl/rebuild_control.sv",
    "rtl/rebuild_phase.sv",
    "rtl/relay_station.sv",
    "rtl/sine_rom.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/stream_map.sv",
    "rtl/twiddle_map.sv",
    "rtl/word_bin.sv",
    "rtl/word_fifo.sv",
    "rtl/complex_multiplier.sv",
    "rtl/divider.sv",
    "rtl/egress.sv",
    "rtl/fill_bus.sv",
    "rtl/gated_relay_station.sv",
    "rtl/gyrfalcon.sv",
    "rtl/ingest.sv",
    "rtl/kernel_rom.sv",
    "rtl/path_table.sv",
    "rtl/reciprocal_rom.sv",
    "rtl/refine.sv",
    "rtl/refine_datapath.sv",
    "rtl/refine_estimator.sv",
    "rtl/refine_pick.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/reset_release.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sync_bit.sv",
    "rtl/xbar.sv",
    "rtl/xbar_bank_input.sv",
    "rtl/xbar_bank_output.sv",
    "rtl/xbar_spine_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyrfalcon_tb",
    "files": [
      "tb/gyrfalcon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=k +seed=3",
      "+test=edges +seed=4",
      "+test=framing +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_reg +seed=7",
      "+test=idle +seed=8",
      "+test=turn +seed=9",
      "+test=one_bank +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gyrfalcon_model.py",
  "macros": [
    "fakeram_256x64",
    "bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gyrfalcon_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Floorplan Assisted Data Rate Enhancement through Wire Pipelining: A Real Assessment (Casu and Macchiarulo, ISPD 2005)"
    ]
  }
}
