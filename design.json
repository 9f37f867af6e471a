{
  "top": "dpd_lse",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/basis_gen.v",
    "rtl/bin_select.v",
    "rtl/capture.v",
    "rtl/clock_gate.v",
    "rtl/core_reset.v",
    "rtl/csr.v",
    "rtl/dpd_lse.v",
    "rtl/fft512.v",
    "rtl/fft_bf2i.v",
    "rtl/fft_bf2ii.v",
    "rtl/fft_delay.v",
    "rtl/fft_delay_ram.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/gram_lane.v",
    "rtl/gram_sums.v",
    "rtl/ram_1r1w_128x64.v",
    "rtl/ram_1r1w_64x64.v",
    "rtl/ram_sp_128x64.v",
    "rtl/ram_sp_256x64.v",
    "rtl/reg_bridge.v",
    "rtl/sequencer.v",
    "rtl/spectra_store.v",
    "rtl/sync_2ff.v",
    "rtl/weight_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
      "tb/dpd_lse_tb.sv"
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
      "+test=core_reset +seed=7",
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_lse.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
