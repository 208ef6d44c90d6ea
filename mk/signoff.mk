# SIGN-OFF RUN
# make signoff builds every level to GDS, runs the sign-off command on each level whole, then
# the project's own checks. Every step runs even after another has failed; each leaves its log
# and exit status in build/signoff-steps, and the summary at the end gives the verdict.
# make -j2 signoff builds and signs off the two partitions side by side.

SIGNOFF_STEPS := $(BUILD)/signoff-steps
SIGNOFF_CORES ?= 4
SIGNOFF_PENDING ?= signoff/pending
# Flags for the sign-off command's whole runs: make signoff SIGNOFF_BASE_FLAGS=--release runs the
# base revision's three configurations against the release bars; SIGNOFF_ECO_FLAGS=--record
# renews the ECO revision's figures in runs/signoff.csv after a change that moves them.
SIGNOFF_BASE_FLAGS ?=
SIGNOFF_ECO_FLAGS ?=

# Named apart from MAKE, so that make -n prints these builds rather than running them
SIGNOFF_MAKE := $(MAKE) --no-print-directory

SIGNOFF_BANK := $(BUILD)/foil_bank/results/asap7/foil_bank/base
SIGNOFF_BANK_FINAL := $(BUILD)/foil_bank/results/asap7/foil_bank/repair
SIGNOFF_TAG := $(BUILD)/foil_tag/results/asap7/foil_tag/base
# The top takes no timing repair after routing: its hold met at sign-off where the flow's own
# timing read 11 ps short, and hold buffers put in on that reading cost 110 ps of setup.
SIGNOFF_TOP := $(BUILD)/foil/results/asap7/foil/base

# A step's command runs in a subshell, and its status goes to a file, so make goes on.
define signoff_step
	@echo "signoff step $(1)"
	@( $(2) ) > $(SIGNOFF_STEPS)/$(subst /,.,$(1)).log 2>&1; \
		echo $$? > $(SIGNOFF_STEPS)/$(subst /,.,$(1)).status; \
		echo "signoff step $(1): exit $$(cat $(SIGNOFF_STEPS)/$(subst /,.,$(1)).status)"
endef

.PHONY: signoff signoff-start
signoff: signoff-start
	@$(MAKE) --no-print-directory signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

signoff-start:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)

# BUILDS
# The partitions' stages redo only what changed; their views for the top come from the
# final databases, the bank's after its timing repair.
.PHONY: signoff-build-bank signoff-build-tag signoff-build-top
signoff-build-bank:
	$(call signoff_step,build/foil_bank,$(SIGNOFF_MAKE) -j1 bank-layout && $(SIGNOFF_MAKE) -j1 bank-views VIEW_STAGE=6_final)

signoff-build-tag:
	$(call signoff_step,build/foil_tag,$(SIGNOFF_MAKE) -j1 tag-layout && $(SIGNOFF_MAKE) -j1 tag-views VIEW_STAGE=6_final)

signoff-build-top: signoff-build-bank signoff-build-tag
	$(call signoff_step,build/foil,$(SIGNOFF_MAKE) -j1 foil-final)

# SIGN-OFF COMMAND
# The top's check of levels reads the partitions' own runs, so they go first.
.PHONY: signoff-run-bank signoff-run-tag signoff-run-top
signoff-run-bank: signoff-build-bank
	$(call signoff_step,signoff/foil_bank,signoff run signoff/foil_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BASE_FLAGS))

signoff-run-tag: signoff-build-tag
	$(call signoff_step,signoff/foil_tag,signoff run signoff/foil_tag.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BASE_FLAGS))

signoff-run-top: signoff-build-top signoff-run-bank signoff-run-tag
	$(call signoff_step,signoff/foil,signoff run signoff/foil.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BASE_FLAGS) -D build=$(BUILD))

# OWN CHECKS
.PHONY: signoff-fourstate signoff-scan-bank signoff-scan-tag signoff-scan-top
.PHONY: signoff-flat-timing signoff-targets signoff-floorplan
signoff-fourstate:
	$(call signoff_step,fourstate,$(SIGNOFF_MAKE) fourstate)

signoff-scan-bank: signoff-build-bank
	$(call signoff_step,scan_shift_sim/foil_bank,scripts/scan_shift_sim foil_bank \
		--netlist $(SIGNOFF_BANK_FINAL)/6_final.odb --chains $(SIGNOFF_BANK)/scan_chains.tsv \
		--out $(BUILD)/checks/scan_foil_bank)

signoff-scan-tag: signoff-build-tag
	$(call signoff_step,scan_shift_sim/foil_tag,scripts/scan_shift_sim foil_tag \
		--netlist $(SIGNOFF_TAG)/6_final.odb --out $(BUILD)/checks/scan_foil_tag)

# The top's chains run through the partitions' final netlists.
signoff-scan-top: signoff-build-top
	$(call signoff_step,scan_shift_sim/foil,scripts/scan_shift_sim foil \
		--netlist $(SIGNOFF_TOP)/6_final.odb \
		--partition foil_bank $(SIGNOFF_BANK_FINAL)/6_final.odb $(SIGNOFF_BANK)/scan_chains.tsv \
		--partition foil_tag $(SIGNOFF_TAG)/6_final.odb $(SIGNOFF_TAG)/scan_chains.tsv \
		--out $(BUILD)/checks/scan_foil)

# Flat timing reads each level's netlist and parasitics from its sign-off run.
signoff-flat-timing: signoff-run-top
	$(call signoff_step,flat_timing,$(SIGNOFF_MAKE) flat-timing)

signoff-targets: signoff-build-top
	$(call signoff_step,check_targets,scripts/check_targets \
		--level foil_bank $(SIGNOFF_BANK_FINAL)/6_final.odb --start foil_bank $(SIGNOFF_BANK) \
		--level foil_tag $(SIGNOFF_TAG)/6_final.odb \
		--level foil $(SIGNOFF_TOP)/6_final.odb --out $(BUILD)/checks/targets --pending $(SIGNOFF_PENDING))

# The keep-out, channels and pins on the placed top, utilization where the partitions' placement
# starts. Routed wires in the keep-out are check_targets' part, on the final top.
signoff-floorplan: signoff-build-top
	$(call signoff_step,check_floorplan,scripts/check_floorplan --top $(FOIL_BUILD)/placed.odb \
		--partition foil_bank $(SIGNOFF_BANK)/3_3_place_gp.odb \
		--partition foil_tag $(SIGNOFF_TAG)/3_3_place_gp.odb --pending $(SIGNOFF_PENDING))

# ECO REVISION
# The ECO starts from the base revision's final bank, so its steps follow the base's.
.PHONY: signoff-build-bank-eco signoff-build-top-eco signoff-run-bank-eco signoff-run-top-eco
.PHONY: signoff-eco-count signoff-scan-bank-eco signoff-flat-timing-eco
signoff-build-bank-eco: signoff-build-bank
	$(call signoff_step,build/foil_bank_eco,$(SIGNOFF_MAKE) -j1 bank-eco-views)

signoff-build-top-eco: signoff-build-bank-eco signoff-build-top
	$(call signoff_step,build/foil_eco,$(SIGNOFF_MAKE) -j1 foil-eco-gds)

signoff-run-bank-eco: signoff-build-bank-eco
	$(call signoff_step,signoff/foil_bank_eco,signoff run signoff/foil_bank_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ECO_FLAGS))

signoff-run-top-eco: signoff-build-top-eco signoff-run-bank-eco signoff-run-tag
	$(call signoff_step,signoff/foil_eco,signoff run signoff/foil_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ECO_FLAGS) -D build=$(BUILD))

signoff-eco-count: signoff-build-bank-eco
	$(call signoff_step,eco_count,$(SIGNOFF_MAKE) eco-count)

# The ECO's chains are the base's: the new gates hold no flop.
signoff-scan-bank-eco: signoff-build-bank-eco
	$(call signoff_step,scan_shift_sim/foil_bank_eco,scripts/scan_shift_sim foil_bank \
		--netlist $(ECO_BANK_FINAL)/6_final.odb --chains $(SIGNOFF_BANK)/scan_chains.tsv \
		--out $(BUILD)/checks/scan_foil_bank_eco)

signoff-flat-timing-eco: signoff-run-top-eco
	$(call signoff_step,flat_timing_eco,scripts/flat_timing --root $(BUILD)/signoff --out $(BUILD)/flat_eco \
		--top foil_eco --bank foil_bank_eco --tag foil_tag)

.PHONY: signoff-steps
signoff-steps: signoff-run-bank signoff-run-tag signoff-run-top signoff-fourstate \
	signoff-scan-bank signoff-scan-tag signoff-scan-top signoff-flat-timing signoff-targets \
	signoff-floorplan signoff-run-bank-eco signoff-run-top-eco signoff-eco-count \
	signoff-scan-bank-eco signoff-flat-timing-eco

# SUMMARY
# A failed own check that stands in signoff/pending under its step's name, or its script's, is
# open rather than failed, as the command treats its own pending rows. A build never is. The
# target and floorplan checks read the pending rows item by item, and exit with 3 when every item
# that failed is listed there.
.PHONY: signoff-summary
signoff-summary:
	@failed=0; open=0; \
	printf '\n%-26s %-8s %s\n' step result "last line of its log"; \
	for step in build/foil_bank build/foil_tag build/foil signoff/foil_bank signoff/foil_tag \
			signoff/foil fourstate scan_shift_sim/foil_bank scan_shift_sim/foil_tag \
			scan_shift_sim/foil flat_timing check_targets check_floorplan \
			build/foil_bank_eco build/foil_eco signoff/foil_bank_eco signoff/foil_eco eco_count \
			scan_shift_sim/foil_bank_eco flat_timing_eco; do \
		file=$(SIGNOFF_STEPS)/$${step//\//.}; \
		status=$$(cat $$file.status 2>/dev/null || echo missing); \
		last=$$(grep -v '^\s*$$' $$file.log 2>/dev/null | tail -1 | cut -c1-70); \
		[ "$$status" = missing ] && last="not run"; \
		if [ "$$status" = 3 ] && [[ $$step == check_targets || $$step == check_floorplan ]]; then \
			result=OPEN; \
		elif [ "$$status" != 0 ]; then \
			result=FAIL; \
			if [[ $$step != build/* && $$step != check_targets && $$step != check_floorplan ]] && [ -f $(SIGNOFF_PENDING) ] && \
				awk -v a="$$step" -v b="$${step%%/*}" '$$1 == a || $$1 == b { found = 1 } END { exit !found }' $(SIGNOFF_PENDING); then \
				result=OPEN; \
			fi; \
		elif [[ $$step == signoff/* ]] && [[ $$last != "SIGNOFF PASS"* ]]; then \
			result=OPEN; \
		else \
			result=PASS; \
		fi; \
		[ $$result = FAIL ] && failed=$$((failed + 1)); \
		[ $$result = OPEN ] && open=$$((open + 1)); \
		printf '%-26s %-8s %s\n' "$$step" $$result "$$last"; \
	done; \
	echo; \
	if [ $$failed -gt 0 ]; then echo "make signoff: FAIL, $$failed steps failed and $$open open"; exit 1; fi; \
	if [ $$open -gt 0 ]; then echo "make signoff: OPEN, $$open steps open on their pending rows"; exit 0; fi; \
	echo "make signoff: PASS at every level and in every own check"
