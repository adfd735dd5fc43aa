{
  "top": "eolienne",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sample_buffer.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sample_capture.sv",
    "rtl/channel_sequencer.sv",
    "rtl/context_arbiter.sv",
    "rtl/dump_writer.sv",
    "rtl/bank_control.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_wipeoff.sv",
    "rtl/code_nco.sv",
    "rtl/code_generator.sv",
    "rtl/tap_select.sv",
    "rtl/tap_accumulator.sv",
    "rtl/correlator_datapath.sv",
    "rtl/cpu_alu.sv",
    "rtl/cpu_csr.sv",
    "rtl/cpu_decode.sv",
    "rtl/cpu_divider.sv",
    "rtl/cpu_fetch.sv",
    "rtl/cpu_host_port.sv",
    "rtl/cpu_load_align.sv",
    "rtl/cpu_lsu.sv",
    "rtl/cpu_multiplier.sv",
    "rtl/cpu_regfile.sv",
    "rtl/loop_cpu.sv",
    "rtl/host_spi.sv",
    "rtl/host_regs.sv",
    "rtl/pps_capture.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/sample_monitor.sv",
    "rtl/eolienne_core.sv",
    "rtl/eolienne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fe_clk",
      "period_ns": 28.571,
      "target_ns": 28.571
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eolienne_tb",
    "files": [
      "tb/eolienne_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tb/processor_test.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pattern=words",
      "+test=correlation +case=corr_bands",
      "+test=correlation +case=review_cases",
      "+test=spi",
      "+test=resets +seed=1",
      "+test=bist_resets",
      "+test=context +case=corr_bands",
      "+test=bank +seed=4",
      "+test=pps",
      "+test=jtag",
      "+test=processor",
      "+test=sample_loss"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
