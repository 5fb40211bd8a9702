# Nith-SIC hand-off

# Collect the views of the final database in one folder with a manifest
# HANDOFF_RUN names the run that built the final database, for the manifest (make handoff HANDOFF_RUN=14).
.PHONY: handoff check-handoff
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?=
HANDOFF_MODES := func shift
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_MODEL := $(sort $(wildcard model/*.py model/*.txt))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) $(HANDOFF_MODEL))

handoff: $(HANDOFF_FILES)
	@test "$(VIEWS_FROM)" = "$(HANDOFF_FINAL)" || { echo "handoff: the views must come from $(HANDOFF_FINAL), not $(VIEWS_FROM)"; exit 1; }
	python3 scripts/handoff_manifest.py --run "$(HANDOFF_RUN)" --folder $(HANDOFF_DIR) $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%)

# Copy the layout, abstract and timing models
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Copy the netlist and parasitics, which the final stage writes beside its database
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_FINAL)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(DESIGN).v $@

# Give every corner the final stage's one extraction, because the kit has a single RC model (rcx_patterns.rules holds
# one corner) and the sign-off command extracts ASAP7 with that one set at every corner too
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_FINAL)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(DESIGN).spef $@

# Write each mode's constraints as the timer reads them on the final database
# The mode files source the sign-off command's port-budget procedures, which pick a register on the built clock tree
# as each budget's reference; write_sdc records that choice in plain SDC, so the copy needs no other file.
HANDOFF_SDC_INPUTS = $(HANDOFF_FINAL)/$(DESIGN).odb $(HANDOFF_FINAL)/$(DESIGN).spef $(FLOW_COMMON) $(SDC) \
  /opt/signoff/sdc.tcl flow/handoff_sdc.tcl flow/flavors.tcl
$(STAMPS)/handoff_sdc: $(HANDOFF_FINAL)/$(DESIGN).odb FORCE
	$(call stamp,handoff_sdc,$(HANDOFF_SDC_INPUTS))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/handoff_sdc
	$(call stage,handoff-sdc-$*,MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff_sdc.tcl)

# Copy the bit-exact model
$(HANDOFF_DIR)/model/%: model/%
	@mkdir -p $(@D)
	cp $< $@

# Read the abstract and each corner's model into a small top level and time its stream ports
HANDOFF_CHECK_CORNERS ?= $(VIEW_CORNERS)
check-handoff:
	@failed=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner $(OPENROAD:$(THREADS)=1) scripts/check_handoff.tcl || failed=$$((failed + 1)); \
	done; \
	echo "check-handoff: $$failed of $(words $(HANDOFF_CHECK_CORNERS)) corners failed"; \
	test $$failed -eq 0

# Read the hand-off's func constraints back on the final database at SS, without the sign-off command's procedures
.PHONY: sdc-readback abstract-cover
sdc-readback:
	HANDOFF_DIR=$(HANDOFF_DIR) MODE=func $(OPENROAD) scripts/sdc_readback.tcl

# Share of the outline that the abstract's obstructions cover, by layer
abstract-cover:
	$(PYTHON_EXE) scripts/abstract_cover.py $(HANDOFF_DIR)/$(DESIGN).lef --macro $(DESIGN)
