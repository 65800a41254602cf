{
  "top": "mps_partition",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mps_cluster_tb",
    "files": ["rtl/cluster/*.sv", "tb/mps_tb_pkg.sv", "tb/mps_bench_pkg.sv", "tb/mps_cluster_tb.sv"],
    "instance": "dut.u_partition0",
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload +period_ns=1.0", "+test=latency +period_ns=1.0", "+test=reset_traffic +period_ns=1.0",
                 "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.0",
                 "+test=registers +next=mute +period_ns=1.0", "+test=drops +next=saturated +period_ns=1.0", "+test=spill +period_ns=1.0", "+test=mbist +period_ns=1.0",
                 "+test=mbist_fault +sram_fault=g_bank[0].u_hist_bank", "+test=reservoir",
                 "+test=hazards", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mps_tb_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mps_partition_func_1ghz.sdc", "constraints/mps_partition_shift.sdc"]},
  "goal": {"figure": "bench_partition_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
