{
  "top": "ha_order",
  "files": [
    "rtl/ha_skid.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_keep_ao22.sv",
    "rtl/ha_sram_line.sv",
    "rtl/ha_order_*.sv",
    "rtl/ha_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ha_order_tb",
    "files": [
      "tb/ha_order_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=memory",
      "+test=forward",
      "+test=skid",
      "+test=order",
      "+test=pressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ha_order/config.mk",
    "sdc": [
      "constraints/ha_order_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
