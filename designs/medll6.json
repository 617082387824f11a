{
  "top": "medll_chip",
  "files": [
    "designs/medll6/medll_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/bit_sync.sv",
    "rtl/carrier_nco.sv",
    "rtl/channel.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_generator.sv",
    "rtl/code_nco.sv",
    "rtl/crc8_update.sv",
    "rtl/dump_writer.sv",
    "rtl/fit_arithmetic.sv",
    "rtl/fit_correlator.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_dot_product.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_loop_filter.sv",
    "rtl/fit_queue.sv",
    "rtl/fit_reference_reader.sv",
    "rtl/fit_scorer.sv",
    "rtl/fit_sequencer.sv",
    "rtl/gold_generator.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/medll_chip.sv",
    "rtl/medll_core.sv",
    "rtl/packet_builder.sv",
    "rtl/packet_parser.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_tri_out.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_arbiter.sv",
    "rtl/sample_port.sv",
    "rtl/samples_lost_flags.sv",
    "rtl/shift_phase.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/tap_accumulators.sv",
    "rtl/tap_controller.sv"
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
      "tb/*.sv"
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
      "+test=bist"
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
