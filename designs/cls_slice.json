{
  "top": "cls_slice",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_slice.sv",
    "rtl/cls_command_queue.sv",
    "rtl/cls_output_stage.sv",
    "rtl/cls_page_loop.sv",
    "rtl/cls_pointer_lookup.sv",
    "rtl/cls_request_queue.sv",
    "rtl/cls_return_buffer.sv",
    "rtl/cls_slot_table.sv",
    "rtl/cls_staging_buffer.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_aligner.sv",
    "rtl/cls_buddy_search.sv",
    "rtl/cls_sram_row.sv",
    "rtl/cls_sram_pointer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spurge_cls_tb",
    "files": [
      "rtl/spurge_cls.sv",
      "rtl/cls_bus_stage.sv",
      "rtl/cls_control_port.sv",
      "rtl/cls_copy_register.sv",
      "rtl/cls_page_directory.sv",
      "rtl/cls_port_output.sv",
      "rtl/cls_port_request.sv",
      "rtl/cls_register_file.sv",
      "rtl/cls_reset_sync.sv",
      "rtl/cls_return_bus.sv",
      "rtl/cls_round_robin.sv",
      "rtl/cls_router.sv",
      "rtl/cls_rsp_arbiter.sv",
      "rtl/cls_sync.sv",
      "rtl/cls_sram_directory.sv",
      "tb/cls_mem_model.sv",
      "tb/cls_ref_model.sv",
      "tb/spurge_cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=rates",
      "+test=hazards",
      "+test=space",
      "+test=remap",
      "+test=control",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=random +seed=1",
      "+test=cases"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cls_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cls_slice/config.mk",
    "sdc": [
      "constraints/cls_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
