{
  "top": "aqm_top",
  "files": [
    "rtl/common/aqm_pkg.sv",
    "rtl/top/aqm_desc_pkg.sv",
    "rtl/common/aqm_clock_gate.sv",
    "rtl/common/aqm_ram_128x64.sv",
    "rtl/common/aqm_ram_2048x39.sv",
    "rtl/common/aqm_ram_64x64.sv",
    "rtl/common/aqm_sync.sv",
    "rtl/slice/aqm_slice.sv",
    "rtl/slice/aqm_slice_buffer.sv",
    "rtl/slice/aqm_slice_cell_write.sv",
    "rtl/slice/aqm_slice_crc.sv",
    "rtl/slice/aqm_slice_cutter.sv",
    "rtl/slice/aqm_slice_input.sv",
    "rtl/slice/aqm_slice_requester.sv",
    "rtl/admit/aqm_admit.sv",
    "rtl/admit/aqm_admit_cfg.sv",
    "rtl/admit/aqm_admit_dequeue.sv",
    "rtl/admit/aqm_admit_init.sv",
    "rtl/admit/aqm_admit_map.sv",
    "rtl/admit/aqm_admit_packet.sv",
    "rtl/admit/aqm_admit_pipe.sv",
    "rtl/admit/aqm_admit_pointer_buffer.sv",
    "rtl/admit/aqm_admit_profile.sv",
    "rtl/admit/aqm_admit_slot.sv",
    "rtl/admit/aqm_admit_tail_drop.sv",
    "rtl/admit/aqm_admit_wred.sv",
    "rtl/top/aqm_apb_core.sv",
    "rtl/top/aqm_apb_regs.sv",
    "rtl/top/aqm_bank_ctrl.sv",
    "rtl/top/aqm_cw_stage.sv",
    "rtl/top/aqm_dequeue_port.sv",
    "rtl/top/aqm_desc_writer.sv",
    "rtl/top/aqm_free_lists.sv",
    "rtl/top/aqm_link_delay.sv",
    "rtl/top/aqm_pointer_queue.sv",
    "rtl/top/aqm_reset_dist.sv",
    "rtl/top/aqm_reset_sync.sv",
    "rtl/top/aqm_secded_dec.sv",
    "rtl/top/aqm_secded_enc.sv",
    "rtl/top/aqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aqm_tb",
    "files": [
      "tb/aqm_tb_pkg.sv",
      "tb/aqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trim",
      "+test=incast",
      "+test=bank_stress",
      "+test=empty",
      "+test=dq_limit",
      "+test=apb",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=ptr_low"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aqm_model/subsystem.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "aqm_slice",
    "aqm_admit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aqm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
