{
  "top": "fosston_vcs",
  "files": [
    "rtl/fvs_sync.sv",
    "rtl/fvs_reset_sync.sv",
    "rtl/fvs_clock_gate.sv",
    "rtl/fvs_sram_256x64.sv",
    "rtl/fvs_sram_128x64.sv",
    "rtl/fvs_sram_64x64.sv",
    "rtl/fvs_core_reset.sv",
    "rtl/fvs_fab_reset.sv",
    "rtl/fvs_crc32.sv",
    "rtl/fvs_rx.sv",
    "rtl/fvs_status_fifo.sv",
    "rtl/fvs_credit_fifo.sv",
    "rtl/fvs_credit_out.sv",
    "rtl/fvs_init.sv",
    "rtl/fvs_update.sv",
    "rtl/fvs_config.sv",
    "rtl/fvs_pacer.sv",
    "rtl/fvs_class_sched.sv",
    "rtl/fvs_flow_sched.sv",
    "rtl/fvs_bank.sv",
    "rtl/fvs_bank_xbar.sv",
    "rtl/fosston_vcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fab", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fvs_tb",
    "files": ["model/fvs_model.sv", "tb/fvs_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=workload +port_stop=0c31 +seed=1",
                 "+test=config:schedule:turns +seed=1", "+test=paced:hazard:port_stop +seed=1",
                 "+test=reset_core:reset_both +seed=1:2:3",
                 "+test=reset_fab +seed=21:1:90", "+test=reset_fab +seed=53:98:113",
                 "+test=reset_phase +seed=25:116:1", "+test=reset_phase +seed=100:140:2",
                 "+test=wrr_lower:same_row +seed=1", "+test=one_bank:merge_load +seed=1", "+test=starve +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fvs_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_credit_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Ethernet adapter checkpoint (reference document on packet framing and CRC)"]}
}
