{
  "top": "kunming",
  "files": [
    "rtl/kunming_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/test_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_inout.sv",
    "rtl/pad_bus.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/cpu.sv",
    "rtl/cpu_alu.sv",
    "rtl/cpu_cache.sv",
    "rtl/cpu_decoder.sv",
    "rtl/cpu_gated_register.sv",
    "rtl/cpu_regfile.sv",
    "rtl/cpu_retire.sv",
    "rtl/cpu_store_queue.sv",
    "rtl/cpu_sweep.sv",
    "rtl/voter.sv",
    "rtl/voter_compare.sv",
    "rtl/voter_secded_decode.sv",
    "rtl/voter_secded_encode.sv",
    "rtl/voter_shadow.sv",
    "rtl/mode_ctrl.sv",
    "rtl/mode_ctrl_group_hit.sv",
    "rtl/mem_port.sv",
    "rtl/mem_port_bus.sv",
    "rtl/mem_port_gpio.sv",
    "rtl/mem_port_read_vote.sv",
    "rtl/mem_port_replay.sv",
    "rtl/mem_port_store_choice.sv",
    "rtl/metal_revision.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_regs_frame.sv",
    "rtl/fault_monitor.sv",
    "rtl/clock_reset.sv",
    "rtl/kunming.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "spi_sck",
      "period_ns": 66.667,
      "target_ns": 66.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kunming_tb",
    "files": [
      "tb/memory_device.sv",
      "tb/bus_monitor.sv",
      "tb/spi_master.sv",
      "tb/kunming_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=program +case=hazards +modes=012",
      "+test=program +case=boot +modes=0123",
      "+test=modes +case=modes",
      "+test=inject,queue_pointer,queue_alone +case=inject",
      "+test=replay,replay_pair +case=replay",
      "+test=spi,spi_reset",
      "+test=reset +case=reset",
      "+test=program +case=hazards +modes=12 +long_wait=150 +long_every=4 +wait_first=1 +wait_each=1 +stream_limit=300000",
      "+test=gpio,wdog_irq +case=gpio",
      "+test=monitor +limit_us=12000",
      "+test=disagree_clear +limit_us=4000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rv32e.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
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
    "documents": [
      "Adaptive Switching Redundant-Mode Multi-Core System for Photovoltaic Power Generation"
    ]
  }
}