# ============================================================================
# checks.mk : checks of tdf beyond sign-off
# ============================================================================

CHECKS := $(CURDIR)/build/checks

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad \
	check-pool-latency check-pool-latency-bad check-vt check-vt-bad throughput-waits check-misses \
	check-review check-review-bad check-reads-64 check-runs

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

NETLIST ?= $(CHECKS)/scan/$(basename $(notdir $(PLACED))).v

$(CHECKS)/scan/$(basename $(notdir $(PLACED))).v: $(PLACED)
	@mkdir -p $(@D)
	TDF_DATABASE=$(PLACED) TDF_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# Random data through all 16 chains in shift mode, about 6 minutes
check-scan: $(NETLIST)
	FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $(NETLIST) $(CHECKS)/scan/good

# A scan input tied low must break the trace, a scan enable tied low the shift
check-scan-bad: $(NETLIST)
	@for pin in SI SE; do \
		case $$pin in SI) expected="^FAIL scan_trace/" ;; SE) expected="^FAIL scan_chain/" ;; esac; \
		TDF_NETLIST=$(NETLIST) TDF_BAD_NETLIST=$(CHECKS)/scan/bad_$$pin.v TDF_PIN=$$pin FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) tests/cases/scan_break.tcl > $(CHECKS)/scan/break_$$pin.log 2>&1 || \
			{ echo "scan_break.tcl failed on $$pin"; exit 1; }; \
		grep -h "^scan_break" $(CHECKS)/scan/break_$$pin.log; \
		if FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $(CHECKS)/scan/bad_$$pin.v $(CHECKS)/scan/bad_$$pin \
			> $(CHECKS)/scan/check_scan_bad_$$pin.log 2>&1; then \
			echo "check_scan passed a netlist with $$pin tied low"; exit 1; \
		fi; \
		grep -q "$$expected" $(CHECKS)/scan/check_scan_bad_$$pin.log || \
			{ echo "check_scan failed without $$expected on $$pin"; exit 1; }; \
		grep -h "^FAIL" $(CHECKS)/scan/check_scan_bad_$$pin.log; \
	done
	@echo "bad scan netlists rejected"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Every valid and ready output known from the eighth clock edge of reset on
check-reset-x:
	scripts/check_reset_x.sh $(CHECKS)/reset_x/good $(RTL_FILES)

# queue_status without the reset of qstat_valid must fail on that output
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x/bad
	sed '/qstat_valid *<= *1.b0;/d' rtl/queue_status.sv > $(CHECKS)/reset_x/bad/queue_status.sv
	@! cmp -s rtl/queue_status.sv $(CHECKS)/reset_x/bad/queue_status.sv || \
		{ echo "FAIL reset_x: the sed edit no longer matches rtl/queue_status.sv"; exit 1; }
	@if scripts/check_reset_x.sh $(CHECKS)/reset_x/bad $(filter-out rtl/queue_status.sv,$(RTL_FILES)) \
		$(CHECKS)/reset_x/bad/queue_status.sv > $(CHECKS)/reset_x/bad.log 2>&1; then \
		echo "check_reset_x passed queue_status without its qstat_valid reset"; exit 1; \
	fi
	@grep -q "^FAIL reset_x/qstat_valid" $(CHECKS)/reset_x/bad.log || \
		{ echo "check_reset_x failed without naming qstat_valid"; cat $(CHECKS)/reset_x/bad.log; exit 1; }
	@grep -h "^FAIL" $(CHECKS)/reset_x/bad.log
	@echo "missing qstat_valid reset rejected"

# ----------------------------------------------------------------------------
# Pool read latency
# ----------------------------------------------------------------------------

# The whole design, from the chainers' P0 request registers to the lane
# ports, about a minute
check-pool-latency:
	scripts/check_pool_latency.sh $(CHECKS)/pool_latency/good

# Lane output registers loaded only from the FIFO, one cycle late, must fail
check-pool-latency-bad:
	@mkdir -p $(CHECKS)/pool_latency/bad
	sed 's/assign lane_next_valid = following_held | in_order;/assign lane_next_valid = following_held;/' \
		rtl/chainer.sv > $(CHECKS)/pool_latency/bad/chainer.sv
	@! cmp -s rtl/chainer.sv $(CHECKS)/pool_latency/bad/chainer.sv || \
		{ echo "FAIL pool_latency: the sed edit no longer matches rtl/chainer.sv"; exit 1; }
	@if scripts/check_pool_latency.sh $(CHECKS)/pool_latency/bad $(CHECKS)/pool_latency/bad/chainer.sv \
		> $(CHECKS)/pool_latency/bad.log 2>&1; then \
		echo "check_pool_latency passed lane outputs one cycle late"; exit 1; \
	fi
	@grep -q "^FAIL pool_latency/.*6 cycles from P0 to lane[01]_desc" $(CHECKS)/pool_latency/bad.log || \
		{ echo "check_pool_latency failed without a 6-cycle read"; cat $(CHECKS)/pool_latency/bad.log; exit 1; }
	@grep -h "^pool_latency/.*by bank\|^FAIL pool_latency/[a-z0-9]*: [0-9]* errors" $(CHECKS)/pool_latency/bad.log
	@echo "late lane output rejected"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

DATABASE ?= $(RESULTS)/6_final.odb

check-vt:
	@mkdir -p $(CHECKS)/vt
	@TDF_DATABASE=$(DATABASE) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_vt.tcl > $(CHECKS)/vt/check_vt.log 2>&1; \
		status=$$?; sed -n '/^flavor/,$$p' $(CHECKS)/vt/check_vt.log; \
		grep -q "^check_vt: 0 failures" $(CHECKS)/vt/check_vt.log || { grep -h "ERROR" $(CHECKS)/vt/check_vt.log; echo "FAIL vt: check_vt.tcl gave no pass"; exit 1; }; \
		[ $$status -eq 0 ]

# Three SLVT cells in ten must fail, with the taps and fillers left out
check-vt-bad:
	@mkdir -p $(CHECKS)/vt
	@if TDF_DATABASE=tests/cases/vt_bad.def FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_vt.tcl \
		> $(CHECKS)/vt/check_vt_bad.log 2>&1; then \
		echo "check_vt passed the bad cell mix"; exit 1; \
	fi
	@grep "^FAIL slvt_share: 30.0% of 10 " $(CHECKS)/vt/check_vt_bad.log || \
		{ echo "check_vt failed for another reason"; cat $(CHECKS)/vt/check_vt_bad.log; exit 1; }
	@echo "bad cell mix rejected"

# ----------------------------------------------------------------------------
# Throughput waits
# ----------------------------------------------------------------------------

# Wait table of the context pipe and the chainers on the workload run and on
# bursts of short picks, about 15 minutes at two threads
throughput-waits:
	scripts/throughput_waits.sh $(CHECKS)/throughput
# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

# Bench cases that fail on the design (tb/README.rst, section 10). They run
# outside the sign-off's runs, which must pass for its mutant and netlist
# checks, and this check fails until every one of them passes.
check-misses:
	scripts/check_misses.sh $(CHECKS)/misses

# ----------------------------------------------------------------------------
# Review cases of the throughput change
# ----------------------------------------------------------------------------

# Cases V1 to V6 with the review probe bound in, then v6 and v6_run on a copy
# whose next-pointer writes lag 24 cycles, about two minutes
check-review:
	scripts/check_review.sh $(CHECKS)/review good

# Each probe check against a copy of the design that breaks its rule, about
# six minutes
check-review-bad:
	scripts/check_review.sh $(CHECKS)/review bad

# ----------------------------------------------------------------------------
# Bench runs outside the sign-off's list
# ----------------------------------------------------------------------------

# The bench's reads run with the design built at READS_IN_FLIGHT = 64, which
# the sign-off does not build, about four minutes
check-reads-64:
	scripts/check_runs.sh $(CHECKS)/reads_64 64 reads

# The runs services, sweep and reads at the default size. The sign-off takes
# at most twelve bench runs, so these run here, about five minutes. Section
# 16.1 of the interface bounds the gap between packet starts at every seed,
# and 24 rounds at one seed did not show every gap that the RTL had, so the
# services run goes over seeds 1 to 8.
check-runs:
	scripts/check_runs.sh $(CHECKS)/runs 32 services services:2 services:3 services:4 \
		services:5 services:6 services:7 services:8 sweep reads
