EQUIV_BUDGET_S := 240

# the checker refuses paths through a symbolic link, and build/ is one
PARTITION_EQUIV = $(or $(realpath $(PARTITION)),$(error no partition results in $(PARTITION)))/equiv
PARTITION_NETLIST = $(PARTITION)/place.v

comma := ,
yaml_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))]

define partition_equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: mps_partition
verilog_design2_top: mps_partition
liberty_files: $(call yaml_list,$(realpath $(SLOW_LIBS) $(PARTITION_SRAM_LIBS)))
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk]
# scan flops take SI while scan_en is high, so the check holds it low and
# leaves the chains to the shift simulation
constants: {scan_en: 0}
# test_mode is read by nothing in the partition and stays free
hints: ['in/stages']
no_guess: true
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
endef

.PHONY: equiv-partition

equiv-partition: private export EQUIV_JOB = $(partition_equiv_job)
equiv-partition: place-partition
	@echo "equivalence: mps_partition, $(PARTITION_NETLIST) against the RTL"
	@test -f $(PARTITION)/stages/hints.lec \
		|| { echo "equivalence: FAIL, synthesis left no stages in $(PARTITION)/stages"; exit 1; }
	@rm -rf $(PARTITION_EQUIV)
	@mkdir -p $(PARTITION_EQUIV)/in

# reference, with the SRAMs as boxes and without the scan outputs, which the RTL ties low
	@$(SYNTH) ref --top mps_partition --threads $(THREADS) \
		$(addprefix --lib ,$(SLOW_LIBS) $(PARTITION_SRAM_LIBS)) \
		$(addprefix --blackbox ,$(PARTITION_SRAMS)) --remove-port scan_out \
		--findings $(PARTITION_EQUIV)/ref.findings -o $(PARTITION_EQUIV)/in/ref.v $(PARTITION_RTL) \
		> $(PARTITION_EQUIV)/ref.log 2>&1 \
		|| { tail -20 $(PARTITION_EQUIV)/ref.log; echo "equivalence: FAIL, no reference"; exit 1; }

# netlist without the scan outputs and without cells that have no pins (taps)
	@perl -0pe 's/\s*\bscan_out,// or s/,\s*scan_out\)/)/; s/^\s*output\s+(\[[0-9:]+\]\s+)?scan_out;/ wire $$1scan_out;/m' \
		$(PARTITION_NETLIST) | grep -v -E '^ \w+ \S+ \(\);$$' > $(PARTITION_EQUIV)/in/net.v
	@grep -q -E '^ wire (\[[0-9:]+\] )?scan_out;$$' $(PARTITION_EQUIV)/in/net.v \
		|| { echo "equivalence: FAIL, no scan_out port in $(PARTITION_NETLIST)"; exit 1; }

	@cp -al $(realpath $(PARTITION))/stages $(PARTITION_EQUIV)/in/stages
	@printf '%s\n' "$$EQUIV_JOB" > $(PARTITION_EQUIV)/job.yaml

# only exit 0 passes, because a real fault can also end as no answer
	@cd $(PARTITION_EQUIV) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	grep -h -E 'Found difference for|Verdict:' $(PARTITION_EQUIV)/eqcheck.out | sed -E 's/^(\[[^]]*\] ){3}//' | head -8; \
	case $$status in \
	0) echo "equivalence: PASS" ;; \
	1) echo "equivalence: FAIL, not equivalent (exit 1), see $(PARTITION_EQUIV)/difference.vcd" ;; \
	2) echo "equivalence: FAIL, no answer within $(EQUIV_BUDGET_S) s (exit 2)" ;; \
	3) echo "equivalence: FAIL, the netlist was refused (exit 3)" ;; \
	4) echo "equivalence: FAIL, the job, a library or the reference was refused (exit 4)" ;; \
	5) echo "equivalence: FAIL, the checker could not run (exit 5)" ;; \
	*) echo "equivalence: FAIL, exit $$status" ;; \
	esac; \
	exit $$status
