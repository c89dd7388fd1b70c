{
  "top": "fpe_top",
  "files": [
    "rtl/fpe_sync.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_ram_256x256.sv",
    "rtl/fpe_ram_64x256.sv",
    "rtl/fpe_afifo.sv",
    "rtl/fpe_mac_rx.sv",
    "rtl/fpe_mac_tx.sv",
    "rtl/fpe_parser.sv",
    "rtl/fpe_rx_gearbox.sv",
    "rtl/fpe_tx_gearbox.sv",
    "rtl/fpe_aes_sbox.sv",
    "rtl/fpe_aes_round.sv",
    "rtl/fpe_key_step.sv",
    "rtl/fpe_gf_mul.sv",
    "rtl/fpe_xts.sv",
    "rtl/fpe_port.sv",
    "rtl/fpe_ctx_pipe.sv",
    "rtl/fpe_key_store.sv",
    "rtl/fpe_counters.sv",
    "rtl/fpe_gate_ctrl.sv",
    "rtl/fpe_ring_bridge.sv",
    "rtl/fpe_ring_node.sv",
    "rtl/fpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mac_clk0", "period_ns": 4.705, "target_ns": 4.705},
    {"port": "mac_clk1", "period_ns": 4.705, "target_ns": 4.705},
    {"port": "mac_clk2", "period_ns": 4.705, "target_ns": 4.705},
    {"port": "mac_clk3", "period_ns": 4.705, "target_ns": 4.705},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "mac_rst_n0", "active": "low", "sync": false},
    {"port": "mac_rst_n1", "active": "low", "sync": false},
    {"port": "mac_rst_n2", "active": "low", "sync": false},
    {"port": "mac_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpe_tb",
    "files": ["tb/fpe_tb_pkg.sv", "tb/fpe_tb.sv"],
    "inc": [],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2 +mac=slow",
      "+test=ring",
      "+test=ctx_order",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=memories",
      "+test=receive_edges",
      "+test=engine_edges",
      "+test=update_spacing +mac=aligned"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpe_model.py",
  "macros": ["fpe_port", "fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/fpe_top/config.mk", "sdc": ["constraints/fpe_top.func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEEE 1619", "FIPS 197", "INCITS FC-FS"]}
}
