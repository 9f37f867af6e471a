{
  "top": "dpd_lse",
  "files": [
    "build/grade25/src/rtl/ahb_slave.v",
    "build/grade25/src/rtl/basis_gen.v",
    "build/grade25/src/rtl/bin_select.v",
    "build/grade25/src/rtl/capture.v",
    "build/grade25/src/rtl/clock_gate.v",
    "build/grade25/src/rtl/core_reset.v",
    "build/grade25/src/rtl/csr.v",
    "build/grade25/src/rtl/dpd_lse.v",
    "build/grade25/src/rtl/fft512.v",
    "build/grade25/src/rtl/fft_bf2i.v",
    "build/grade25/src/rtl/fft_bf2ii.v",
    "build/grade25/src/rtl/fft_delay.v",
    "build/grade25/src/rtl/fft_delay_ram.v",
    "build/grade25/src/rtl/fft_twiddle.v",
    "build/grade25/src/rtl/fft_twiddle_rom.v",
    "build/grade25/src/rtl/gram_lane.v",
    "build/grade25/src/rtl/gram_sums.v",
    "build/grade25/src/rtl/ram_1r1w_128x64.v",
    "build/grade25/src/rtl/ram_1r1w_64x64.v",
    "build/grade25/src/rtl/ram_sp_128x64.v",
    "build/grade25/src/rtl/ram_sp_256x64.v",
    "build/grade25/src/rtl/reg_bridge.v",
    "build/grade25/src/rtl/sequencer.v",
    "build/grade25/src/rtl/spectra_store.v",
    "build/grade25/src/rtl/sync_2ff.v",
    "build/grade25/src/rtl/weight_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.67817,
      "target_ns": 0.67817
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpd_lse_tb",
    "files": [
      "build/grade25/src/tb/dpd_lse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=single +seed=3",
      "+test=wrap +seed=4",
      "+test=saturate +seed=5",
      "+test=short +seed=6",
      "+test=core_reset +seed=7 +slow_resets +stale_resets +reset_end",
      "+test=fab_reset +seed=8",
      "+test=bridge_sweep +seed=9",
      "+test=stream_errors +seed=10",
      "+test=fb_slice +seed=11",
      "+test=ahb_collisions +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_lse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade25/flow/config.mk",
    "sdc": [
      "grade/constraints/dpd_lse.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
