{
  "top": "coucal_ha",
  "files": [
    "build/eco/src/rtl/coucal_pkg.sv",
    "build/eco/src/rtl/coucal_clock_gate.sv",
    "build/eco/src/rtl/coucal_sync.sv",
    "build/eco/src/rtl/coucal_reset_sync.sv",
    "build/eco/src/rtl/coucal_sram_256x128.sv",
    "build/eco/src/rtl/coucal_sram_128x64.sv",
    "build/eco/src/rtl/coucal_secded_encode.sv",
    "build/eco/src/rtl/coucal_secded_decode.sv",
    "build/eco/src/rtl/coucal_sel.sv",
    "build/eco/src/rtl/coucal_ingress.sv",
    "build/eco/src/rtl/coucal_tracker.sv",
    "build/eco/src/rtl/coucal_defer.sv",
    "build/eco/src/rtl/coucal_dir_bank.sv",
    "build/eco/src/rtl/coucal_decide.sv",
    "build/eco/src/rtl/coucal_snoop_seq.sv",
    "build/eco/src/rtl/coucal_rsp.sv",
    "build/eco/src/rtl/coucal_egress.sv",
    "build/eco/src/rtl/coucal_ring.sv",
    "build/eco/src/rtl/coucal_cfg.sv",
    "build/eco/src/rtl/coucal_ha.sv"
  ],
  "inc": [],
  "defines": [
    "COUCAL_READ_COMBINE"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coucal_ha_tb",
    "files": [
      "model/coucal_ref_pkg.sv",
      "build/eco/src/tb/coucal_ha_tb.sv"
    ],
    "inc": [],
    "defines": [
      "COUCAL_READ_COMBINE"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +slice=11",
      "+test=conflict,full_set +slice=0",
      "+test=victims +slice=23",
      "+test=ecc,b0_pass_ecc +slice=7",
      "+test=credits +slice=13",
      "+test=selector,b0_attach,b0_attach_window,b0_many_readers +slice=2",
      "+test=latency,b0_order,starve +slice=19",
      "+test=ring,ring_interrupt +slice=5 +interrupt_stride=8 +interrupt_widths=1",
      "+test=core_reset,b0_core_reset,b0_after_reset,epoch_wrap +slice=9",
      "+test=ring_reset,b0_ring_reset +slice=16",
      "+test=ordering,b0_unique_while_attached,b0_evict_while_attached,b0_own_evict +slice=3",
      "+test=random +seed=7 +slice=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coucal_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
