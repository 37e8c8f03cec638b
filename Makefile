# rowan-tse build and test targets
BUILD   ?= build
WINDOW  ?= 64
SEED    ?= 2
SEEDS   ?= $(SEED) 1 3 4
RESULTS  = $(abspath $(BUILD))/results

RTL := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: tb-build seeds seeds-w128 release-shipping ci ci-stages ci-images lint test test-model test-unit test-top signoff-scenarios test-top-w128 signoff-scenarios-w128 test-top-w128-short test-images synth pack mutation summary-selftest pnr pnr-seeds ooc model rates rates-w128 release release-w128 clean coverage coverage-w128 gate-netlist gate-models gatesim fourstate fourstate-image signoff sta sta-selftest spi-delays census cdc crossings crossings-selftest identity identity-check identity-pins identity-selftest

# CI: lint, unit and model tests, short top-level scenarios at both windows,
# synthesis and packing, run side by side, then one closing count. Every
# flow/stage.sh call below is a CI stage. The summary expects a count from
# each one and fails on any other count, so a new stage needs only its
# recipe and its target in ci-stages.
ci:
	rm -rf $(RESULTS)
	-$(MAKE) -k -j6 ci-stages
	flow/ci_summary.sh $(RESULTS)

ci-stages: lint test pack crossings crossings-selftest mutation test-top-w128-short ci-images summary-selftest

lint:
	flow/stage.sh lint $(RESULTS) verilator --lint-only -Wall -f rtl/lint.f -f rtl/files.f --top-module tse_top

test: test-model test-unit test-top

test-model:
	flow/stage.sh model $(RESULTS) $(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

test-unit:
	flow/stage.sh unit $(RESULTS) tests/unit/all.sh $(abspath $(BUILD))/unit

# the window-64 testbench, built once for the scenarios and the images run
tb-build:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb

test-top: tb-build
	flow/stage.sh top $(RESULTS) tb/run_scenarios.sh $(abspath $(BUILD))/tb

# the longer top-level scenarios, outside CI
signoff-scenarios:
	tb/run_scenarios.sh $(abspath $(BUILD))/tb signoff

# the field upgrade's window, outside CI, with a testbench build of its own
TB_W128 = $(abspath $(BUILD))/tb_w128

test-top-w128:
	MAKEFLAGS_TB=WINDOW=128 tb/run_scenarios.sh $(TB_W128)

signoff-scenarios-w128:
	MAKEFLAGS_TB=WINDOW=128 tb/run_scenarios.sh $(TB_W128) signoff

# The scenarios that move the window or flip bits of its replay entry words,
# in CI. The build takes a model library of its own, because test-model and
# test-top already build theirs side by side in build/model.
W128_SHORT = replay ecc_state reset_core split_sender

test-top-w128-short:
	flow/stage.sh top_w128 $(RESULTS) env MAKEFLAGS_TB="WINDOW=128 MODEL_BUILD=$(TB_W128)/model" \
	  tb/run_scenarios.sh $(TB_W128) $(W128_SHORT)

# shipping image, upgrade and fallback in turn, with the host's state carried across
test-images:
	tb/run_images.sh $(abspath $(BUILD))/tb $(TB_W128)

# in CI, once both testbenches are built, beside the window-64 scenarios
ci-images: tb-build test-top-w128-short
	flow/stage.sh images $(RESULTS) tb/run_images.sh $(abspath $(BUILD))/tb $(TB_W128)

synth: $(BUILD)/synth/w$(WINDOW)/tse_top.json

$(BUILD)/synth/w$(WINDOW)/tse_top.json: rtl/files.f $(RTL) flow/synth.sh
	flow/stage.sh synth $(RESULTS) flow/synth.sh $(BUILD)/synth/w$(WINDOW) $(WINDOW)

pack: synth
	flow/stage.sh resets $(RESULTS) python3 flow/check_resets.py $(BUILD)/synth/w$(WINDOW)/tse_top.json core_clk
	flow/stage.sh pins $(RESULTS) python3 flow/check_lpf.py constraints/tse.lpf
	flow/stage.sh pintable $(RESULTS) python3 flow/pintable.py --check constraints/tse.lpf doc/pin_table.rst
	flow/stage.sh pack $(RESULTS) env WINDOW=$(WINDOW) flow/pnr.sh $(BUILD)/synth/w$(WINDOW) $(SEED) --pack-only

# every clock crossing of the synthesized netlist, found from its structure
crossings: synth
	flow/stage.sh crossings $(RESULTS) python3 flow/cdc_struct.py $(BUILD)/synth/w$(WINDOW)/tse_top.json flow/tse.sdc

crossings-selftest:
	flow/stage.sh crossings_selftest $(RESULTS) flow/cdc_struct_selftest.sh $(abspath $(BUILD))/crossings_selftest

# planted faults of tests/mutation/table.tsv, each of which its check must catch
mutation: synth
	flow/stage.sh mutation $(RESULTS) env SYNTH_JSON=$(abspath $(BUILD))/synth/w$(WINDOW)/tse_top.json \
	  python3 tests/mutation/run.py --build $(abspath $(BUILD)) --jobs 4

# the closing summary, fed with results folders whose verdict is known
summary-selftest:
	flow/stage.sh selftest $(RESULTS) flow/selftest/summary.sh $(abspath $(BUILD))/selftest

# full-size runs, outside CI
pnr: synth
	WINDOW=$(WINDOW) flow/pnr.sh $(BUILD)/synth/w$(WINDOW) $(SEED)

# the committed seed (the first of SEEDS) and three others, with every clock and hold checked
pnr-seeds: synth
	for s in $(SEEDS); do WINDOW=$(WINDOW) flow/pnr.sh $(BUILD)/synth/w$(WINDOW) $$s > $(BUILD)/synth/w$(WINDOW)/pnr_$$s.out 2>&1 & done; wait
	for s in $(SEEDS); do flow/sta.sh $(BUILD)/synth/w$(WINDOW) $$s $(BUILD)/sta/w$(WINDOW)_$$s > $(BUILD)/synth/w$(WINDOW)/sta_$$s.out 2>&1 & done; wait
	python3 flow/check_seeds.py $(BUILD)/synth/w$(WINDOW) $(BUILD)/sta/w$(WINDOW) $(SEEDS)

# the committed seed and the others of each image, for flow/release.sh
SEEDS_W128 ?= 2 1 3 4

seeds:
	@echo $(SEEDS)

seeds-w128:
	@echo $(SEEDS_W128)

ooc:
	flow/ooc_all.sh $(BUILD)/ooc

model:
	$(MAKE) -C murphi model BUILD=$(abspath $(BUILD))/murphi

# the line full both ways, replay, key roll and latency, results in runs/rates
rates:
	tb/run_rates.sh $(abspath $(BUILD))/rates runs/rates/results.md

rates-w128:
	MAKEFLAGS_TB=WINDOW=128 tb/run_rates.sh $(abspath $(BUILD))/rates_w128 runs/rates/results_w128.md

# sign-off runs, outside CI
coverage:
	flow/coverage.sh $(BUILD)/signoff/coverage

# at the upgrade's window, then the lines that depend on it counted apart
COVERAGE_W128 = $(BUILD)/signoff/coverage_w128

coverage-w128:
	flow/coverage.sh $(COVERAGE_W128) 90 128; status=$$?; \
	  python3 flow/coverage_window.py $(COVERAGE_W128)/merged.dat $(COVERAGE_W128)/window.txt && exit $$status

gate-netlist:
	tests/gate/netlist.sh $(BUILD)/signoff/netlist 64 16

gate-models:
	tests/gate/ram_check.sh $(BUILD)/signoff/ram_check
	tests/gate/cells_check.sh $(BUILD)/signoff/cells_check

gatesim: gate-netlist gate-models
	flow/gatesim.sh $(BUILD)/signoff

fourstate: gate-netlist gate-models
	flow/fourstate.sh $(BUILD)/signoff

# the shipping image's netlist, with the specification's LOCK_DWELL
fourstate-image: synth
	NETLIST_JSON=$(abspath $(BUILD))/synth/w$(WINDOW)/tse_top.json flow/fourstate.sh $(BUILD)/signoff/image

signoff: coverage gatesim fourstate fourstate-image ooc

# timing of a routed run (routed_$(SEED).json and pnr_$(SEED).log in ROUTED); the
# crossing structure is checked in the synthesized netlist that the run placed
ROUTED  ?= $(BUILD)/synth/w$(WINDOW)
STA_DIR ?= $(BUILD)/sta/$(notdir $(ROUTED))_$(SEED)

sta:
	flow/sta.sh $(ROUTED) $(SEED) $(STA_DIR)

sta-selftest:
	flow/sta_selftest.sh

# the routed part of each SPI port path in a timed run, for the SPI budget
spi-delays:
	python3 flow/spi_delays.py $(STA_DIR)

census:
	python3 flow/census.py $(STA_DIR) $(ROUTED)/routed_$(SEED).json $(notdir $(STA_DIR))

cdc:
	python3 flow/cdc.py $(STA_DIR) $(ROUTED)/routed_$(SEED).json flow/tse.sdc $(notdir $(STA_DIR)); status=$$?; \
	  python3 flow/cdc_struct.py $(ROUTED)/tse_top.json flow/tse.sdc > $(STA_DIR)/cdc_struct.txt; \
	  structure=$$?; grep -E '^FAIL|passed|^CDC' $(STA_DIR)/cdc_struct.txt; [ $$status -eq 0 ] && [ $$structure -eq 0 ]

# both images; either image alone
release:
	flow/release.sh $(BUILD)/release both

release-shipping:
	flow/release.sh $(BUILD)/release-shipping shipping

release-w128:
	flow/release.sh $(BUILD)/release-w128 upgrade

# the shipping image's identity: netlist and bitstream digests and the census of its I/O and clock cells
IDENTITY ?= $(BUILD)/identity/w$(WINDOW)
IMAGE    ?= $(ROUTED)/tse_top_$(SEED).bit

identity: $(IMAGE)
	python3 flow/identity.py write $(BUILD)/synth/w$(WINDOW)/tse_top.json $(ROUTED)/routed_$(SEED).json $(IMAGE) $(IDENTITY)

# packed only when missing
$(IMAGE):
	ecppack --compress $(ROUTED)/tse_top_$(SEED).config $@

# the identity of the current shipping release
REFERENCE ?= release/shipping-1.3

identity-check: identity
	python3 flow/identity.py check $(REFERENCE) $(IDENTITY)

# pins, I/O settings and clocks only, for the upgrade image against the shipping release
identity-pins: identity
	python3 flow/identity.py pins $(REFERENCE) $(IDENTITY)

identity-selftest:
	python3 flow/identity.py selftest $(ROUTED)/routed_$(SEED).json $(BUILD)/identity/selftest

clean:
	rm -rf $(BUILD)/synth $(BUILD)/tb $(BUILD)/unit $(BUILD)/model $(BUILD)/murphi $(RESULTS)
