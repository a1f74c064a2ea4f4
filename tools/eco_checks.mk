# Bench runs of the partition disable ECO in the simulator, included by the root Makefile
#
# Sign-off's bench takes twelve runs, so the ECO's configuration runs eleven of release 1.3's
# and one that holds every new sequence. Here every run of both benches goes through the
# patched RTL with the partition monitors bound in. The new runs must fail on the release 1.3
# RTL, and the combined run on each hand mutant of the new logic.

ECO_BENCH_DIR := $(CHECKS_DIR)/eco-bench
ECO_BENCH_FILES = model/hrc_model_pkg.sv $(addprefix $(ECO_SRC)/tb/,hrc_tb_if.sv hrc_tb_probe.sv hrc_tb_pkg.sv hrc_tb.sv)
ECO_OLD_RUNS = $(INDEX_RUNS)
ECO_NEW_RUNS := +test=partition_out@+out=0 +test=partition_out@+out=1 +test=partition_out@+out=2 \
	+test=partition_out@+out=3 +test=partition_out@+out=1,2 +test=partition_reenable +test=partition_all_ones \
	+test=partition_resets +test=partition_reload +test=partition_disable
ECO_MUTANTS = $(sort $(wildcard eco/mutants/*.patch))
ECO_JOBS ?= 4

# $(1) RTL files, $(2) runs, $(3) folder; each run's verdict goes to a line of $(3)/verdicts
eco_sim = $(SIM) sim $(1) $(sort $(wildcard macros/*.v)) $(ECO_BENCH_FILES) $(ECO_SRC)/tb/hrc_tb_bind.sv -I $(ECO_SRC)/tb \
	--top hrc_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1
eco_runs = mkdir -p $(3) && rm -f $(3)/verdicts && \
	printf '%s\n' $(2) | xargs -P $(ECO_JOBS) -I RUN sh -c '\
		log=$(3)/$$(echo RUN | tr -c "a-z0-9\n" "_").log; \
		$(eco_sim) $$(echo RUN | tr "@" " ") > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|no partition probes" $$log; \
		then echo "PASS  RUN" >> $(3)/verdicts; \
		else echo "FAIL  RUN: $$(grep -m1 "ERROR\|BENCH FAIL\|no partition probes\|rror" $$log | cut -c1-160)" >> $(3)/verdicts; fi' \
	&& sort $(3)/verdicts

.PHONY: eco-bench eco-bench-case eco-mutants
eco-bench: $(ECO_SRC)/patched
	@$(call eco_runs,$(ECO_RTL_FILES),$(ECO_OLD_RUNS) $(ECO_NEW_RUNS),$(ECO_BENCH_DIR)/patched)
	@if [ $$(grep -c '^PASS' $(ECO_BENCH_DIR)/patched/verdicts) != $(words $(ECO_OLD_RUNS) $(ECO_NEW_RUNS)) ]; then \
		echo "ECO BENCH FAIL"; exit 1; fi
	@echo "ECO BENCH PASS: $(words $(ECO_OLD_RUNS) $(ECO_NEW_RUNS)) runs on the patched RTL"

eco-bench-case: $(ECO_SRC)/patched
	@$(call eco_runs,$(RTL_FILES),$(ECO_NEW_RUNS),$(ECO_BENCH_DIR)/release_1_3)
	@if [ $$(grep -c '^FAIL.*out of service' $(ECO_BENCH_DIR)/release_1_3/verdicts) != $(words $(ECO_NEW_RUNS)) ]; then \
		echo "a new run passed on the release 1.3 RTL, or failed there for another reason"; exit 1; fi
	@echo "every new run fails on the release 1.3 RTL as expected"

eco-mutants: $(ECO_SRC)/patched
	@failed=0; for mutant in $(ECO_MUTANTS); do \
		name=$$(basename $$mutant .patch); export dir=$(ECO_BENCH_DIR)/mutants/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/ || exit 1; \
		patch -s -p0 -d $$dir < $$mutant || { echo "$$mutant does not apply"; exit 1; }; \
		if diff -rq $(ECO_SRC)/rtl $$dir/rtl > /dev/null; then echo "$$mutant changes nothing"; exit 1; fi; \
		$(call eco_runs,$(addprefix $$dir/,$(RTL_FILES)),+test=partition_disable,$$dir) > /dev/null; \
		if [ "$$(wc -l < $$dir/verdicts)" != 1 ]; then echo "NO VERDICT $$name"; failed=1; \
		elif grep -q '^PASS' $$dir/verdicts; then echo "SURVIVED  $$name"; failed=1; \
		else echo "CAUGHT    $$name: $$(cut -c1-140 $$dir/verdicts)"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "ECO MUTANTS PASS: every hand mutant caught"; else echo "ECO MUTANTS FAIL"; exit 1; fi
