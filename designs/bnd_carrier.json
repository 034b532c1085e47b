{
  "top": "bnd_carrier",
  "files": [
    "rtl/bnd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/carrier_pool.sv",
    "rtl/carrier_buffer.sv",
    "rtl/carrier_enqueue.sv",
    "rtl/carrier_sched.sv",
    "rtl/carrier_egress.sv",
    "rtl/carrier_epoch.sv",
    "rtl/carrier_regs.sv",
    "rtl/bnd_carrier.sv"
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
    "top": "bnd_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/ahb_bridge.sv",
      "rtl/bnd_regs.sv",
      "rtl/ingress_parser.sv",
      "rtl/flow_hash.sv",
      "rtl/ingress_buffer.sv",
      "rtl/bucket_table.sv",
      "rtl/rebuild_engine.sv",
      "rtl/dispatch.sv",
      "rtl/park_buffer.sv",
      "rtl/bnd_sequencer.sv",
      "rtl/bnd_datapath.sv",
      "rtl/bnd_top.sv",
      "tb/macros/bnd_probe_pkg.sv",
      "tb/bnd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash_cases.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=sizes +seed=3",
      "+test=credits +seed=4",
      "+test=rebuild +seed=5",
      "+test=drain +seed=6",
      "+test=timeout +seed=7",
      "+test=malformed +seed=8",
      "+test=ahb +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=open_visit +seed=13"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_carrier0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bnd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bnd_carrier/config.mk",
    "sdc": [
      "constraints/bnd_carrier_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
