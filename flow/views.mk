# hand-off views of both revisions
VIEWS_DIR ?= build/views
VIEWS_REVISIONS ?= $(DESIGN) $(DESIGN)_slip
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_INPUTS := flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_SETTINGS := EXTRACTION_SCALE

views_source = $(if $(filter $(DESIGN),$(1)),$(OUT),$(if $(filter $(DESIGN)_slip,$(1)),$(SLIP_OUT)))

# Each view is written from the revision's routed database and never into
# its build folder, so a finished run can be read in place. A revision that
# is asked for and has no routed database stops the target.
define views_revision
$(VIEWS_DIR)/work/$(1)/source.md5: FORCE
	@test -f $(2)/6_final.odb -a -f $(2)/6_final.gds -a -f $(2)/6_final.v \
		|| { echo "no routed database of $(1) in $(2)"; exit 1; }
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v $(VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/work/$(1)/source.md5
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_DIR)/work/$(1)/source.md5
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/work/$(1)/source.md5
	@mkdir -p $$(@D)
	VIEW_STEP=lef VIEW_REVISION=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$$(@D) $$(OPENROAD) flow/views.tcl \
		> $(VIEWS_DIR)/work/$(1)/lef.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/work/$(1)/lef.log; exit 1; }

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) &: $(VIEWS_DIR)/work/$(1)/source.md5
	@mkdir -p $(VIEWS_DIR)/$(1)
	VIEW_STEP=spef VIEW_REVISION=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) $$(OPENROAD) flow/views.tcl \
		> $(VIEWS_DIR)/work/$(1)/spef.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/work/$(1)/spef.log; exit 1; }

# The timing models are characterized from ideal input transitions, so the
# driving cells of the constraints are left out.
$(VIEWS_DIR)/work/$(1)/func_model.sdc: $(VIEWS_DIR)/work/$(1)/source.md5
	grep -v '^set_driving_cell' $(SDC_FUNC) > $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/$(1)_%.spef $(VIEWS_DIR)/work/$(1)/func_model.sdc
	VIEW_STEP=liberty VIEW_CORNER=$$* VIEW_REVISION=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$$(@D) \
		VIEW_SDC=$(VIEWS_DIR)/work/$(1)/func_model.sdc $$(OPENROAD) flow/views.tcl \
		> $(VIEWS_DIR)/work/$(1)/liberty_$$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/work/$(1)/liberty_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)
	VIEW_STEP=sdc VIEW_MODE=$$* VIEW_REVISION=$(1) VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$$(@D) $$(OPENROAD) flow/views.tcl \
		> $(VIEWS_DIR)/work/$(1)/sdc_$$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/work/$(1)/sdc_$$*.log; exit 1; }

views-$(1): $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).lef \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)
	VIEW_STEP=check VIEW_REVISION=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) $$(OPENROAD) flow/views.tcl \
		> $(VIEWS_DIR)/work/$(1)/check.log 2>&1 || { grep -v '^\[INFO' $(VIEWS_DIR)/work/$(1)/check.log; exit 1; }
	@grep '^VIEWS' $(VIEWS_DIR)/work/$(1)/check.log
endef

$(foreach revision,$(VIEWS_REVISIONS),$(if $(call views_source,$(revision)),,$(error VIEWS_REVISIONS names $(revision), not $(DESIGN) or $(DESIGN)_slip)))
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision),$(call views_source,$(revision)))))
unexport views_source views_revision

.PHONY: views $(addprefix views-,$(VIEWS_REVISIONS))
views: $(addprefix views-,$(VIEWS_REVISIONS))

# pin order for the neighbouring blocks
PIN_ORDER_FILE := doc/pin_order.csv
ODB ?= $(OUT)/6_final.odb
SLIP_ODB ?= $(SLIP_OUT)/6_final.odb
.PHONY: pin-order check-pin-order check-pin-order-slip check-pin-order-fails

pin-order:
	@mkdir -p $(LOGS)
	PIN_ODB=$(OUT)/6_final.odb PIN_ORDER=$(PIN_ORDER_FILE) $(OPENROAD) scripts/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 \
		|| { tail -n 20 $(LOGS)/pin_order.log; exit 1; }
	@tail -n 1 $(LOGS)/pin_order.log

# The pins of a database are written in the same form and compared with the
# committed file.
check-pin-order:
	@mkdir -p $(LOGS)
	PIN_ODB=$(ODB) PIN_ORDER=$(LOGS)/pin_order_check.csv $(OPENROAD) scripts/pin_order.tcl > $(LOGS)/pin_order_check.log 2>&1 \
		|| { tail -n 20 $(LOGS)/pin_order_check.log; exit 1; }
	python3 scripts/check_pin_order.py $(PIN_ORDER_FILE) $(LOGS)/pin_order_check.csv

check-pin-order-slip:
	$(MAKE) check-pin-order ODB=$(SLIP_ODB) OUT=$(SLIP_OUT)

# The check must fail on a copy with ahb_hsel moved 10 um along the north
# edge, and must name that port.
check-pin-order-fails:
	@mkdir -p $(LOGS)
	SOURCE_ODB=$(ODB) DAMAGED_ODB=$(LOGS)/pins_damaged.odb $(OPENROAD) tests/cases/damage_pins.tcl \
		> $(LOGS)/damage_pins.log 2>&1 || { tail -n 20 $(LOGS)/damage_pins.log; exit 1; }
	PIN_ODB=$(LOGS)/pins_damaged.odb PIN_ORDER=$(LOGS)/pin_order_damaged.csv $(OPENROAD) scripts/pin_order.tcl \
		> $(LOGS)/pin_order_damaged.log 2>&1 || { tail -n 20 $(LOGS)/pin_order_damaged.log; exit 1; }
	python3 scripts/check_pin_order.py $(PIN_ORDER_FILE) $(LOGS)/pin_order_damaged.csv > $(LOGS)/check_pin_order_damaged.log; \
		test $$? -eq 1
	grep -q '^PIN ORDER FAIL ahb_hsel ' $(LOGS)/check_pin_order_damaged.log
	@grep '^PIN ORDER FAIL' $(LOGS)/check_pin_order_damaged.log
	@echo "the pin order check failed on the moved ahb_hsel, as it must"
	rm -f $(LOGS)/pins_damaged.odb
