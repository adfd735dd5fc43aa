{
  "top": "eolienne",
  "files": [
    "build/eolienne_eco/src/rtl/sync_2ff.sv",
    "build/eolienne_eco/src/rtl/reset_sync.sv",
    "build/eolienne_eco/src/rtl/clock_gate.sv",
    "build/eolienne_eco/src/rtl/clock_mux.sv",
    "build/eolienne_eco/src/rtl/sample_buffer.sv",
    "build/eolienne_eco/src/rtl/sram_1p_256x32.sv",
    "build/eolienne_eco/src/rtl/sram_1p_256x64.sv",
    "build/eolienne_eco/src/rtl/sample_capture.sv",
    "build/eolienne_eco/src/rtl/channel_sequencer.sv",
    "build/eolienne_eco/src/rtl/context_arbiter.sv",
    "build/eolienne_eco/src/rtl/dump_writer.sv",
    "build/eolienne_eco/src/rtl/bank_control.sv",
    "build/eolienne_eco/src/rtl/carrier_nco.sv",
    "build/eolienne_eco/src/rtl/carrier_wipeoff.sv",
    "build/eolienne_eco/src/rtl/code_nco.sv",
    "build/eolienne_eco/src/rtl/code_generator.sv",
    "build/eolienne_eco/src/rtl/tap_select.sv",
    "build/eolienne_eco/src/rtl/tap_accumulator.sv",
    "build/eolienne_eco/src/rtl/correlator_datapath.sv",
    "build/eolienne_eco/src/rtl/cpu_alu.sv",
    "build/eolienne_eco/src/rtl/cpu_csr.sv",
    "build/eolienne_eco/src/rtl/cpu_decode.sv",
    "build/eolienne_eco/src/rtl/cpu_divider.sv",
    "build/eolienne_eco/src/rtl/cpu_fetch.sv",
    "build/eolienne_eco/src/rtl/cpu_host_port.sv",
    "build/eolienne_eco/src/rtl/cpu_load_align.sv",
    "build/eolienne_eco/src/rtl/cpu_lsu.sv",
    "build/eolienne_eco/src/rtl/cpu_multiplier.sv",
    "build/eolienne_eco/src/rtl/cpu_regfile.sv",
    "build/eolienne_eco/src/rtl/loop_cpu.sv",
    "build/eolienne_eco/src/rtl/host_spi.sv",
    "build/eolienne_eco/src/rtl/host_regs.sv",
    "build/eolienne_eco/src/rtl/pps_capture.sv",
    "build/eolienne_eco/src/rtl/jtag_tap.sv",
    "build/eolienne_eco/src/rtl/mbist_collar.sv",
    "build/eolienne_eco/src/rtl/mbist_controller.sv",
    "build/eolienne_eco/src/rtl/sample_monitor.sv",
    "build/eolienne_eco/src/rtl/eolienne_core.sv",
    "build/eolienne_eco/src/rtl/eolienne.sv"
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
      "build/eolienne_eco/src/tb/eolienne_tb.sv"
    ],
    "inc": [
      "build/eolienne_eco/src/tb"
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
