{
  "top": "mie",
  "files": [
    "rtl/mie_sbox.sv",
    "rtl/mie_aes_round.sv",
    "rtl/mie_cmac_engine.sv",
    "rtl/mie_key_store.sv",
    "rtl/mie_clock_gate.sv",
    "rtl/mie_sync.sv",
    "rtl/mie_reset_sync.sv",
    "rtl/mie_sram_512x32.sv",
    "rtl/mie_sram_256x32.sv",
    "rtl/mie_axi_slave.sv",
    "rtl/mie_axi_master.sv",
    "rtl/mie_ahb_regs.sv",
    "rtl/mie_reg_cdc.sv",
    "rtl/mie_core_regs.sv",
    "rtl/mie_node_cache.sv",
    "rtl/mie_counter.sv",
    "rtl/mie_dispatch.sv",
    "rtl/mie_walker.sv",
    "rtl/mie_sealer.sv",
    "rtl/mie.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mie_tb",
    "files": ["tb/mie_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/fixtures/aes_cmac_vectors.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=counters",
      "+test=tree",
      "+test=tamper",
      "+test=carry",
      "+test=seal",
      "+test=brownout",
      "+test=seal_evictions",
      "+test=resets +verilator+rand+reset+2",
      "+test=scan +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mie_ref.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mie_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_line", "claimed": 55},
  "lineage": {"kind": "own", "documents": ["Implementing AES and Serpent Ciphers in New Generation of Low-Cost FPGA Devices"]}
}
