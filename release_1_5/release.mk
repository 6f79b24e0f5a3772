# Release 1.5: saturating packet error counters, a metal-only change on release 1.4's layout

R15 ?= build/r15
R15_DESIGN = release_1_5/design.json
R15_CHANGES = release_1_5/counters.eco
R15_CONFIG = signoff/goppingen_amc_1_5.toml
R15_FLOW = $(R15)/flow
R15_REF = $(R15)/ref
R15_CHECKS = $(R15)/checks
R15_BASE_SHA = $(shell cut -c1-64 release_1_5/release_1_4.sha256)

.PHONY: r15-base r15-ref r15-eco r15-final r15-own-checks r15-equivalence r15-containment signoff-base

# Check that the build is release 1.4's, since the change list names its cells and nets
r15-base: $(RESULTS)/final.def
	@found=$$(sha256sum < $(RESULTS)/final.def | cut -c1-64); \
	if [ "$$found" = "$(R15_BASE_SHA)" ]; then echo "r15-base: PASS, $(RESULTS)/final.def is release 1.4's ($$found)"; \
	else echo "r15-base: FAIL, $(RESULTS)/final.def is $$found, release 1.4's is $(R15_BASE_SHA)"; exit 1; fi

# Synthesize the patched RTL alone, as the sign-off's reference for equivalence; it is never laid out
r15-ref: r15-src
	$(MAKE) --no-print-directory synth BUILD=$(R15_REF) DESIGN_JSON=$(R15_DESIGN)

# Apply the change list to release 1.4's routed database
r15-eco: r15-base
	$(MAKE) --no-print-directory metal-eco ECO_START=$(BUILD) ECO_BUILD=$(R15_FLOW) ECO_CHANGES=$(R15_CHANGES)

# Release 1.4 to GDS, then the change and the reference
r15-final:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory r15-eco
	$(MAKE) --no-print-directory r15-ref

# Own checks of the change's layout, on copies, with the spares that it used
R15_CHECK_VARS = BUILD=$(R15_FLOW) CHECKS=$(R15_CHECKS) DESIGN_JSON=$(R15_DESIGN) \
  SPARES_USED=$(R15_CHECKS)/flow/spares_used.txt
r15-own-checks:
	$(MAKE) --no-print-directory checks-copy $(R15_CHECK_VARS)
	$(MAKE) --no-print-directory own-checks $(R15_CHECK_VARS)

# Prove the change's routed netlist equal to the patched RTL. The patched RTL's own synthesis
# gives the hints: with release 1.4's, the proof had not ended after 11 minutes, and with these
# it ends in under one.
R15_EQUIVALENCE_VARS = BUILD=$(R15_FLOW) DESIGN_JSON=$(R15_DESIGN) EQUIVALENCE_HINTS=$(CURDIR)/$(R15_REF)/synth/stages
r15-equivalence: r15-ref
	$(MAKE) --no-print-directory equivalence $(R15_EQUIVALENCE_VARS)

# Show that the change is exactly the patch: against release 1.4's RTL the proof must fail at
# the next state of each counter and, with those left out, end in a proof
R15_COUNTERS = u_west_port.malformed_count u_west_port.short_count u_west_port.long_count
r15-containment:
	$(MAKE) --no-print-directory equivalence-contained BUILD=$(R15_FLOW) EQUIVALENCE_HINTS=$(CURDIR)/$(BUILD)/synth/stages \
	  EQUIVALENCE_REGISTERS="$(R15_COUNTERS)" EQUIVALENCE_FOLDER=$(R15_FLOW)/containment$(if $(EQUIVALENCE_FAULT),-bad)

# Whole sign-off of release 1.5 from a fresh build: release 1.4 to GDS, the change, its whole
# sign-off and the own checks of its layout. It refuses to start beside another sign-off run,
# because one takes about 20 minutes and 14 GB.
signoff:
	@if pgrep -f '[/]opt/signoff run' > /dev/null; then \
	  echo "signoff: another sign-off run is going, start this one when it has ended"; exit 1; fi
	$(MAKE) --no-print-directory clean
	rm -rf $(R15)
	$(MAKE) --no-print-directory r15-final
	@failed=""; \
	signoff run $(R15_CONFIG) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory r15-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

# Whole sign-off of release 1.4 alone, as its release commit ran it
signoff-base:
	@if pgrep -f '[/]opt/signoff run' > /dev/null; then \
	  echo "signoff: another sign-off run is going, start this one when it has ended"; exit 1; fi
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory checks-copy
	@failed=""; \
	signoff run signoff/goppingen_amc.toml -D results=$(RESULTS) -D lib=$(BUILD)/lib || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

# Hand-off views of the change, each read back, and what they share with release 1.4's: the
# abstract and the scan chain record must be equal, and the GDS may differ in M2 to M7 and V1
# to V6 alone
R15_HANDOFF = $(R15)/handoff
R15_HANDOFF_SCRATCH = $(R15)/handoff-scratch
R15_MASKS = M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
PYTHON_EXE ?= python3
.PHONY: r15-views r15-views-compare
r15-views:
	$(MAKE) --no-print-directory views BUILD=$(R15_FLOW) HANDOFF=$(R15_HANDOFF) HANDOFF_SCRATCH=$(R15_HANDOFF_SCRATCH) \
	  HANDOFF_STAMP=$(abspath $(R15_FLOW))/stamps/metal_eco.stamp
r15-views-compare:
	@failed=""; \
	for view in $(DESIGN_TOP).lef $(DESIGN_TOP)_scan_chains.txt; do \
	  if cmp $(HANDOFF)/$$view $(R15_HANDOFF)/$$view; then echo "r15-views-compare: $$view equals release 1.4's"; \
	  else failed="$$failed $$view"; fi; \
	done; \
	$(PYTHON_EXE) scripts/gds_layers.py $(HANDOFF)/$(DESIGN_TOP).gds $(R15_HANDOFF)/$(DESIGN_TOP).gds \
	  --expect $(R15_MASKS) | tee $(R15)/gds_layers.txt || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "r15-views-compare: FAIL:$$failed"; exit 1; fi; \
	echo "r15-views-compare: PASS, the abstract and scan chains are release 1.4's, and only $(R15_MASKS) differ"

# Views of both releases, release 1.4's first
release-views: r15-views
	$(MAKE) --no-print-directory r15-views-compare
