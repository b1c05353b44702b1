{
  "top": "hnb_split",
  "files": [
    "rtl/hnb_pkg.sv",
    "rtl/hnb_cg.sv",
    "rtl/hnb_sram_sp.sv",
    "rtl/hnb_sram_rf.sv",
    "rtl/hnb_split_min4.sv",
    "rtl/hnb_split_max4.sv",
    "rtl/hnb_split_bound.sv",
    "rtl/hnb_split_reduce.sv",
    "rtl/hnb_split_rows.sv",
    "rtl/hnb_split_transpose.sv",
    "rtl/hnb_split_halves.sv",
    "rtl/hnb_split_pick.sv",
    "rtl/hnb_split_queue.sv",
    "rtl/hnb_split_input.sv",
    "rtl/hnb_split_loop.sv",
    "rtl/hnb_split_commit.sv",
    "rtl/hnb_split_output.sv",
    "rtl/hnb_split.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hnb_tb",
    "files": [
      "rtl/hnb_slice_pkg.sv",
      "rtl/hnb_slice_input.sv",
      "rtl/hnb_slice_grant.sv",
      "rtl/hnb_slice_flush.sv",
      "rtl/hnb_lane.sv",
      "rtl/hnb_slice.sv",
      "rtl/hnb_top_dreg.sv",
      "rtl/hnb_top_creg.sv",
      "rtl/hnb_top_skid.sv",
      "rtl/hnb_top_counter.sv",
      "rtl/hnb_top_credit_join.sv",
      "rtl/hnb_top_reset.sv",
      "rtl/hnb_top_alloc.sv",
      "rtl/hnb_top_axi_master.sv",
      "rtl/hnb_top_flush_queue.sv",
      "rtl/hnb_top_flush_port.sv",
      "rtl/hnb_top_slice_port.sv",
      "rtl/hnb_top_split_port.sv",
      "rtl/hnb_top_lite.sv",
      "rtl/hnb_top_regs.sv",
      "rtl/hnb_top_mbist.sv",
      "rtl/hanover_bin.sv",
      "tb/hnb_tb_pkg.sv",
      "tb/hnb_tb_l2.sv",
      "tb/hnb_tb_lite.sv",
      "tb/hnb_tb_patch.sv",
      "tb/hnb_tb_lists.sv",
      "tb/hnb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=deep",
      "+test=random",
      "+test=reinstall",
      "+test=pressure",
      "+test=lowlocal",
      "+test=twoframe",
      "+test=exhaust",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fault"
    ],
    "instance": "dut.u_split"
  },
  "spec": "doc/interface.rst",
  "model": "model/hnb_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/hnb_fault_pkg.sv",
        "tb/macros/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/hnb_fault_pkg.sv",
        "tb/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/hnb_fault_pkg.sv",
        "tb/macros/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hnb_split_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_appends_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
