PKTPARSE_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTPARSE_CONFIG = $(PKTPARSE_ROOT)/designs/pktparse/flow/config.mk
PKTPARSE_STAGES = $(STAGE_ENV) tclsh $(PKTPARSE_ROOT)/designs/pktbuf/flow/stages.tcl
PKTPARSE_CORES ?= 8

.PHONY: pktparse-start pktparse-trial pktparse-trial-timing
pktparse-start:
	$(PKTPARSE_STAGES) $(PKTPARSE_CONFIG) $(PKTPARSE_ROOT)/build/pktparse $(PKTPARSE_CORES)

# A trial at another period builds in a work folder of its own, so that
# several run side by side, and is judged by signoff's timing group alone.
PKTPARSE_TRIAL_DIR = $(PKTPARSE_ROOT)/build/pktparse_trials/$(TRIAL)

pktparse-trial:
	test -n "$(TRIAL)" && test -n "$(PERIOD)"
	$(PKTPARSE_STAGES) $(PKTPARSE_CONFIG) $(PKTPARSE_TRIAL_DIR) $(PKTPARSE_CORES) PKTPARSE_PERIOD=$(PERIOD)

# The trial's copy of the design description names its period as the target.
pktparse-trial-timing:
	test -n "$(TRIAL)" && test -n "$(PERIOD)"
	sed -e 's/"\(period_ns\|target_ns\)": [0-9.]*/"\1": $(PERIOD)/' \
	  $(PKTPARSE_ROOT)/designs/pktparse/design.json > $(PKTPARSE_TRIAL_DIR)/design.json
	sed -e 's|build/pktparse/|build/pktparse_trials/$(TRIAL)/|' \
	  -e 's|designs/pktparse/design.json|build/pktparse_trials/$(TRIAL)/design.json|' \
	  -e 's|PKTPARSE_PERIOD = "[0-9.]*"|PKTPARSE_PERIOD = "$(PERIOD)"|' \
	  $(PKTPARSE_ROOT)/signoff/pktparse.toml > $(PKTPARSE_TRIAL_DIR)/signoff.toml
	cd $(PKTPARSE_ROOT) && signoff run $(PKTPARSE_TRIAL_DIR)/signoff.toml --only timing --out $(PKTPARSE_TRIAL_DIR)/signoff_timing

# Placement picture for the documents, drawn from the final database
.PHONY: pktparse-image
pktparse-image:
	IMAGE_ODB=$(PKTPARSE_ROOT)/build/pktparse/results/ihp-sg13g2/pktparse/base/6_final.odb \
	  IMAGE_PNG=$(PKTPARSE_ROOT)/doc/img/pktparse_placement.png QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=500 \
	  openroad -no_init -exit $(PKTPARSE_ROOT)/designs/pktbuf/flow/placement_image.tcl
