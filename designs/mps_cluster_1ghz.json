{
  "top": "mps_cluster",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv", "rtl/cluster/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mps_cluster_tb",
    "files": ["tb/mps_tb_pkg.sv", "tb/mps_bench_pkg.sv", "tb/mps_cluster_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload +period_ns=1.0", "+test=latency +period_ns=1.0", "+test=reset_traffic +period_ns=1.0",
                 "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.0",
                 "+test=registers +next=mute +period_ns=1.0", "+test=drops +next=saturated +period_ns=1.0", "+test=spill +period_ns=1.0", "+test=mbist +period_ns=1.0",
                 "+test=mbist_fault +sram_fault=u_partition3.g_bank[3].u_lat_bank", "+test=reservoir",
                 "+test=hazards", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mps_tb_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "mps_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mps_cluster_func_1ghz.sdc", "constraints/mps_cluster_shift.sdc"]},
  "goal": {"figure": "bench_cluster_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
