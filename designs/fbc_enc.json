{
  "top": "fbc_enc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_enc.sv",
    "rtl/fbc_encode_path.sv",
    "rtl/fbc_line_ingest.sv",
    "rtl/fbc_staging.sv",
    "rtl/fbc_subblock_analyzer.sv",
    "rtl/fbc_residual_coder.sv",
    "rtl/fbc_funnel_packer.sv",
    "rtl/fbc_payload_buffer.sv",
    "rtl/fbc_write_former.sv",
    "rtl/fbc_header_tracker.sv",
    "rtl/fbc_entry_search.sv",
    "rtl/fbc_sram_64x64.sv",
    "rtl/fbc_sram_128x64.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thyme_fbc_tb",
    "files": [
      "rtl/fbc_apb_regs.sv",
      "rtl/fbc_busy_counter.sv",
      "rtl/fbc_error_counter.sv",
      "rtl/fbc_gated_register.sv",
      "rtl/fbc_record_crossing.sv",
      "rtl/fbc_repeater.sv",
      "rtl/fbc_reset_ctrl.sv",
      "rtl/fbc_response_router.sv",
      "rtl/fbc_skid_buffer.sv",
      "rtl/fbc_slot_allocator.sv",
      "rtl/fbc_status_crossing.sv",
      "rtl/fbc_sync.sv",
      "rtl/fbc_write_combiner.sv",
      "rtl/thyme_fbc.sv",
      "tb/fbc_tb_apb.sv",
      "tb/fbc_tb_axi_slave.sv",
      "tb/fbc_tb_scoreboard.sv",
      "tb/fbc_tb_slice.sv",
      "tb/thyme_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "instance": "dut.u_enc0",
    "plusargs": [
      "+test=workload",
      "+test=raw_one",
      "+test=stalls",
      "+test=wrap",
      "+test=reflush",
      "+test=proto",
      "+test=reprogram",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=registers",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_enc/config.mk",
    "sdc": [
      "flow/fbc_enc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
