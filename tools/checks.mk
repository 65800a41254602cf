# the including makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

# the project's own checks that simulate; each script adds the name of the
# top module and then its sources to this command. The product's defines
# go to every run, RTL or netlist, since the benches take the bank count
# from them
CHECK_SIMULATOR = $(SIM) sim -nospecify --threads $(THREADS)$(foreach define,$(RTL_DEFINES), +define+$(define)) --top

.PHONY: scan-shift scan-shift-partition scan-shift-cluster unknown-outputs unknown-outputs-partition \
	unknown-outputs-cluster bench-figures

scan-shift: scan-shift-partition scan-shift-cluster

scan-shift-partition: check-models
	@mkdir -p $(CHECKS)/scan_shift
	@echo "scan shift: mps_partition"
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/scan_shift.py $(CHECK_PARTITION_NETLIST) \
		--top mps_partition --chains 8 --liberty $(CHECK_LIBS_slow) --models $(CHECK_MODELS) \
		--hold scan_en=1 test_mode=1 core_rst_n=1 --out $(CHECKS)/scan_shift/mps_partition \
		| tee $(CHECKS)/scan_shift/mps_partition.txt

scan-shift-cluster: check-models
	@mkdir -p $(CHECKS)/scan_shift
	@echo "scan shift: mps_cluster"
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/scan_shift.py $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) \
		--top mps_cluster --chains 36 --liberty $(CHECK_LIBS_slow) --models $(CHECK_MODELS) \
		--hold scan_en=1 test_mode=1 core_rst_n=1 axi_rst_n=1 --out $(CHECKS)/scan_shift/mps_cluster \
		| tee $(CHECKS)/scan_shift/mps_cluster.txt

unknown-outputs: unknown-outputs-partition unknown-outputs-cluster

unknown-outputs-partition: check-models
	@mkdir -p $(CHECKS)/unknown_outputs
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/unknown_outputs.py --design $(CHECK_PARTITION_DESIGN) \
		--models $(CHECK_MODELS) --top mps_partition --controls $(CHECK_PARTITION_CONTROLS) \
		--reset core_rst_n=8 --out $(CHECKS)/unknown_outputs/mps_partition.rtl \
		| tee $(CHECKS)/unknown_outputs/mps_partition.rtl.txt
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/unknown_outputs.py --netlists $(CHECK_PARTITION_NETLIST) \
		--models $(CHECK_MODELS) --top mps_partition --controls $(CHECK_PARTITION_CONTROLS) \
		--reset core_rst_n=8 --out $(CHECKS)/unknown_outputs/mps_partition.netlist \
		| tee $(CHECKS)/unknown_outputs/mps_partition.netlist.txt

unknown-outputs-cluster: check-models
	@mkdir -p $(CHECKS)/unknown_outputs
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/unknown_outputs.py --design $(CHECK_CLUSTER_DESIGN) \
		--models $(CHECK_MODELS) --top mps_cluster --controls $(CHECK_CLUSTER_CONTROLS) \
		--divided axi_clk --reset core_rst_n=8 axi_rst_n=8 --out $(CHECKS)/unknown_outputs/mps_cluster.rtl \
		| tee $(CHECKS)/unknown_outputs/mps_cluster.rtl.txt
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/unknown_outputs.py \
		--netlists $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) \
		--models $(CHECK_MODELS) --top mps_cluster --controls $(CHECK_CLUSTER_CONTROLS) \
		--divided axi_clk --reset core_rst_n=8 axi_rst_n=8 --out $(CHECKS)/unknown_outputs/mps_cluster.netlist \
		| tee $(CHECKS)/unknown_outputs/mps_cluster.netlist.txt

# with the register run, which reads CL_ID, on the final netlists too
bench-figures: check-models
	@mkdir -p $(CHECKS)/bench
	@echo "bench figures: final netlists"
	@SIMULATOR='$(CHECK_SIMULATOR)' python3 scripts/bench_figures.py --design $(CHECK_CLUSTER_DESIGN) \
		--netlists $(CHECK_PARTITION_NETLIST) $(CHECK_CLUSTER_NETLIST) --models $(CHECK_MODELS) \
		--also registers --out $(CHECKS)/bench | tee $(CHECKS)/bench/figures.txt

.DEFAULT_GOAL := $(checks_default_goal)
