{
  "top": "rs_tile",
  "files": [
    "rtl/rs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rs_tile.sv",
    "rtl/rs_tile_entry.sv",
    "rtl/rs_tile_select.sv",
    "rtl/rs_tile_source.sv",
    "rtl/rs_tile_wakeup.sv",
    "rtl/rs_tile_wakeup_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "duckweed_rs_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/sync_reset.sv",
      "build/handshake/rtl/rs_ahb_core.sv",
      "build/handshake/rtl/rs_ahb_slave.sv",
      "rtl/rs_counter.sv",
      "rtl/rs_counters.sv",
      "rtl/rs_credit.sv",
      "rtl/rs_dispatch.sv",
      "rtl/rs_fill_bus.sv",
      "rtl/rs_reset.sv",
      "rtl/rs_steer.sv",
      "rtl/rs_store_table.sv",
      "rtl/rs_wake_ports.sv",
      "rtl/duckweed_rs.sv",
      "tb/rs_bench_pkg.sv",
      "tb/duckweed_rs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=cancel",
      "+test=flush",
      "+test=barrier",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=breach",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rs_bench_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rs_tile/config.mk",
    "sdc": [
      "constraints/rs_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}