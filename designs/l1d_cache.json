{
  "top": "l1d_cache",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_cache.sv",
    "rtl/l1d_channel_reduce.sv",
    "rtl/l1d_channel_east.sv",
    "rtl/l1d_channel_station.sv",
    "rtl/l1d_channel_west.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_ctrl.sv",
    "rtl/l1d_ctrl_ahb.sv",
    "rtl/l1d_ctrl_config.sv",
    "rtl/l1d_ctrl_record.sv",
    "rtl/l1d_ctrl_regs.sv",
    "rtl/l1d_data_ecc_dec.sv",
    "rtl/l1d_data_ecc_enc.sv",
    "rtl/l1d_ecc_report.sv",
    "rtl/l1d_load_resp.sv",
    "rtl/l1d_lookup_front.sv",
    "rtl/l1d_miss_engine.sv",
    "rtl/l1d_mshr_dir.sv",
    "rtl/l1d_mshr_match.sv",
    "rtl/l1d_refill_buffer.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_slot_sched.sv",
    "rtl/l1d_sram_128x64.sv",
    "rtl/l1d_sram_64x21.sv",
    "rtl/l1d_sram_64x28.sv",
    "rtl/l1d_store_unit.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_tag_ecc_dec.sv",
    "rtl/l1d_tag_ecc_enc.sv",
    "rtl/l1d_victim_select.sv",
    "rtl/l1d_way.sv",
    "rtl/l1d_way_bank.sv",
    "rtl/l1d_way_tag.sv",
    "rtl/l1d_writeback_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_ahb_master.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_port_driver.sv",
      "tb/l1d_ref_model.sv",
      "tb/l1d_store_driver.sv",
      "tb/l1d_tests.sv",
      "tb/l1d_traffic.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=refill +seed=2",
      "+test=writeback +seed=3",
      "+test=store +seed=4",
      "+test=kill +seed=5",
      "+test=ecc +seed=6",
      "+test=oneset +seed=7",
      "+test=reset +seed=8",
      "+test=upgrade +seed=9",
      "+test=random +seed=10",
      "+test=random_poison +seed=11",
      "+test=models +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x21",
    "fakeram7_64x28",
    "l1d_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_cache/config.mk",
    "sdc": [
      "flow/constraints/l1d_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XiangShan DCache StorePipe, StorePipe.scala, revision 44f2941"
    ]
  }
}
