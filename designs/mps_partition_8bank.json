{
  "top": "mps_partition",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "defines": ["MPS_NUM_BANKS=8"],
  "clocks": [{"port": "core_clk", "period_ns": 1.1765, "target_ns": 1.1765}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mps_cluster_tb",
    "files": ["rtl/cluster/*.sv", "tb/mps_tb_pkg.sv", "tb/mps_bench_pkg.sv", "tb/mps_cluster_tb.sv"],
    "instance": "dut.u_partition0",
    "inc": [],
    "defines": ["MPS_NUM_BANKS=8"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_traffic",
                 "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+7",
                 "+test=registers +next=mute", "+test=drops +next=saturated", "+test=spill", "+test=mbist",
                 "+test=mbist_fault +sram_fault=g_bank[5].u_hist_bank", "+test=reservoir",
                 "+test=hazards", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mps_tb_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mps_partition_func.sdc", "constraints/mps_partition_shift.sdc"]},
  "goal": {"figure": "bench_partition_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
