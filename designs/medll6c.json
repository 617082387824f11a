{
  "top": "medll_chip",
  "files": [
    "build/medll6c/src/rtl/medll_pkg.sv",
    "build/medll6c/src/rtl/async_fifo.sv",
    "build/medll6c/src/rtl/bist_collar.sv",
    "build/medll6c/src/rtl/bist_controller.sv",
    "build/medll6c/src/rtl/bit_sync.sv",
    "build/medll6c/src/rtl/carrier_nco.sv",
    "build/medll6c/src/rtl/channel.sv",
    "build/medll6c/src/rtl/clock_gate.sv",
    "build/medll6c/src/rtl/clock_mux.sv",
    "build/medll6c/src/rtl/code_generator.sv",
    "build/medll6c/src/rtl/code_nco.sv",
    "build/medll6c/src/rtl/crc8_update.sv",
    "build/medll6c/src/rtl/dump_writer.sv",
    "build/medll6c/src/rtl/fit_arithmetic.sv",
    "build/medll6c/src/rtl/fit_correlator.sv",
    "build/medll6c/src/rtl/fit_divider.sv",
    "build/medll6c/src/rtl/fit_dot_product.sv",
    "build/medll6c/src/rtl/fit_engine.sv",
    "build/medll6c/src/rtl/fit_loop_filter.sv",
    "build/medll6c/src/rtl/fit_queue.sv",
    "build/medll6c/src/rtl/fit_reference_reader.sv",
    "build/medll6c/src/rtl/fit_scorer.sv",
    "build/medll6c/src/rtl/fit_sequencer.sv",
    "build/medll6c/src/rtl/gold_generator.sv",
    "build/medll6c/src/rtl/host_rx.sv",
    "build/medll6c/src/rtl/host_tx.sv",
    "build/medll6c/src/rtl/medll_chip.sv",
    "build/medll6c/src/rtl/medll_core.sv",
    "build/medll6c/src/rtl/packet_builder.sv",
    "build/medll6c/src/rtl/packet_parser.sv",
    "build/medll6c/src/rtl/pad_in.sv",
    "build/medll6c/src/rtl/pad_out.sv",
    "build/medll6c/src/rtl/pad_tri_out.sv",
    "build/medll6c/src/rtl/reset_sync.sv",
    "build/medll6c/src/rtl/ring_arbiter.sv",
    "build/medll6c/src/rtl/sample_port.sv",
    "build/medll6c/src/rtl/samples_lost_flags.sv",
    "build/medll6c/src/rtl/shift_phase.sv",
    "build/medll6c/src/rtl/sram_1024x32.sv",
    "build/medll6c/src/rtl/sram_256x32.sv",
    "build/medll6c/src/rtl/sram_256x48.sv",
    "build/medll6c/src/rtl/sram_512x32.sv",
    "build/medll6c/src/rtl/tap_accumulators.sv",
    "build/medll6c/src/rtl/tap_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "sample_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "host_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "test_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "medll_tb",
    "files": [
      "build/medll6c/src/tb/medll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipath",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sample",
      "+test=malformed",
      "+test=host_stall",
      "+test=refusals",
      "+test=sample_gap",
      "+test=sync_and_flip",
      "+test=reconfigure",
      "+test=bist +bridge_run=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
