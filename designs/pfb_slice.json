{
  "top": "pfb_slice",
  "files": [
    "rtl/pfb_pkg.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_slice.sv",
    "rtl/pfb_slice_commutator.sv",
    "rtl/pfb_slice_domain.sv",
    "rtl/pfb_slice_fft.sv",
    "rtl/pfb_slice_mac.sv",
    "rtl/pfb_slice_booth.sv",
    "rtl/pfb_prefix_add.sv",
    "rtl/pfb_slice_queue.sv",
    "rtl/pfb_slice_readout.sv",
    "rtl/pfb_slice_sequencer.sv",
    "rtl/pfb_sram_2p.sv",
    "rtl/pfb_sync.sv",
    "rtl/pfb_vote.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_a_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_c_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pfb_tb",
    "files": [
      "rtl/pfb_clock_mux.sv",
      "rtl/pfb_sram_1p.sv",
      "rtl/pfb_top_pkg.sv",
      "rtl/pfb_top.sv",
      "rtl/pfb_top_axi_divider.sv",
      "rtl/pfb_top_axi_slave.sv",
      "rtl/pfb_top_coef_store.sv",
      "rtl/pfb_top_domain.sv",
      "rtl/pfb_top_merge.sv",
      "rtl/pfb_top_output.sv",
      "rtl/pfb_top_registers.sv",
      "rtl/pfb_top_reset.sv",
      "rtl/pfb_top_sample_capture.sv",
      "rtl/pfb_top_sequencer.sv",
      "tb/pfb_tb_model.sv",
      "tb/pfb_tb_axi_check.sv",
      "tb/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=axi +seed=1",
      "+test=axi +seed=2",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=resync +seed=1",
      "+test=samples +seed=1",
      "+test=samples +seed=2",
      "+test=overflow +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pfb_slice/config.mk",
    "sdc": [
      "constraints/pfb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
