# CLIP COUNT ECO (RELEASE 1.3)
# The clip count is added to run G8's routed chip as a functional ECO. The released RTL, bench,
# model and flow stay as they are, so every stage of the released build keeps its content hash;
# the patches in eco/clip_count/ are applied to a copy, which the ECO's synthesis and sign-off
# read.
CLIP_DIR := build/clip_count
CLIP_SOURCE := $(CLIP_DIR)/source
CLIP_PATCHES := eco/clip_count/rtl.patch eco/clip_count/bench.patch
RELEASED_DIR := build/$(DESIGN)
CLIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLIP_DIR)/design.json"))["files"]))')

.PHONY: clip-source clip-synth released-final clip-eco clip-final clip-count

# The copy holds the project's own scripts too, so that the simulation checks run on the patched
# RTL, bench and vectors from its root. Sign-off reads the copy through CLIP_DESIGN, whose paths
# count from the project's root.
CLIP_DESIGN := $(CLIP_DIR)/design.json
clip-source:
	@rm -rf $(CLIP_SOURCE)
	@mkdir -p $(CLIP_SOURCE)
	@cp -r rtl tb model tests scripts design.json $(CLIP_SOURCE)/
	@for patch in $(CLIP_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --quiet -d $(CLIP_SOURCE) -i $(CURDIR)/$$patch || \
			{ echo "clip-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/clip_count/source_design.py $(CLIP_SOURCE) $(CLIP_DESIGN)
	@echo "clip-source: $(CLIP_PATCHES) applied to a copy in $(CLIP_SOURCE)"

clip-synth: clip-source
	@$(MAKE) --no-print-directory synth RESULT_DIR=$(CLIP_DIR) RTL_FILES="$(CLIP_RTL)"

released-final:
	@$(MAKE) --no-print-directory final RESULT_DIR=$(RELEASED_DIR) FINAL_DEPENDS=eco

# The ECO stage writes 9_1_eco.odb in the ECO's folder, which the flow's finishing stages then
# take as they take the released ECO's database.
CLIP_ECO_INPUTS := $(OPENROAD_COMMON) flow/slew_sizing.tcl eco/clip_count/eco.tcl eco/clip_count/cones.py \
	$(RELEASED_DIR)/10_final.odb $(RELEASED_DIR)/1_synth.v $(CLIP_DIR)/1_synth.v $(SDC_INPUTS)
CLIP_ECO_COMMAND := env ECO_START=$(RELEASED_DIR)/10_final.odb ECO_RELEASED_SYNTH=$(RELEASED_DIR)/1_synth.v \
	$(OPENROAD) eco/clip_count/eco.tcl
.PHONY: clip-eco-stage
clip-eco-stage:
	$(call run_stage,9_1_eco,9_1_eco.odb,$(CLIP_ECO_INPUTS),7200,$(CLIP_ECO_COMMAND))

clip-eco: clip-synth released-final
	@$(MAKE) --no-print-directory clip-eco-stage RESULT_DIR=$(CLIP_DIR)

clip-final: clip-eco
	@$(MAKE) --no-print-directory final RESULT_DIR=$(CLIP_DIR) FINAL_DEPENDS=

clip-count: clip-final
