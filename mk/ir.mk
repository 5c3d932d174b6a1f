# top IR drop with spread slice currents
# The sign-off's solver joins each slice's current to a single node that
# feeds the middle of every supply stripe of the slice. This check draws the
# current at the vias by which the top's grid lands on those stripes. It takes
# the instance powers, layer resistances and voltage from the sign-off's IR
# scripts, so it runs after 'make signoff-top', in about 5 minutes and 4 GB.
IR_SPREAD_DATABASE ?= $(SIGNOFF_OUT)/spu_top/layout/final.odb
IR_SPREAD_SIGNOFF ?= $(SIGNOFF_OUT)/spu_top/ir
IR_SPREAD_SOURCES ?= signoff/spu_top.sources.toml
IR_SPREAD_MAX ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/spu_top.limits.toml)
IR_SPREAD_DIR = $(CHECKS_DIR)/ir_spread

.PHONY: ir-spread ir-spread-cases ir-spread-case-points ir-spread-case-slice
ir-spread:
	mkdir -p $(IR_SPREAD_DIR)
	IR_DATABASE=$(IR_SPREAD_DATABASE) IR_SIGNOFF=$(IR_SPREAD_SIGNOFF) IR_SOURCES=$(IR_SPREAD_SOURCES) \
	  IR_SPREAD_MAX=$(IR_SPREAD_MAX) IR_OUT=$(IR_SPREAD_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/ir_spread.tcl >$(IR_SPREAD_DIR)/ir_spread.log 2>&1; \
	  status=$$?; grep -E "^(IR_SPREAD|ir-spread:|Error)" $(IR_SPREAD_DIR)/ir_spread.log; exit $$status

# bad inputs
# A sources file without VDD points, and a top without u_slice3, whose
# power the sign-off's scripts still give. Both stop ahead of the analysis.
ir-spread-cases: ir-spread-case-points ir-spread-case-slice

ir-spread-case-points:
	mkdir -p $(CASES_DIR)
	$(call expect_failure,ir-spread IR_SPREAD_SOURCES=tests/cases/ir/no_points.sources.toml,ir_no_points,ir-spread: FAIL .*no feed point for VDD)

ir-spread-case-slice:
	mkdir -p $(CASES_DIR)
	CASE_SOURCE=$(IR_SPREAD_DATABASE) CASE_DATABASE=$(CASES_DIR)/ir_no_slice.odb CASE_INSTANCE=u_slice3 \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/ir/no_slice.tcl
	$(call expect_failure,ir-spread IR_SPREAD_DATABASE=$(CASES_DIR)/ir_no_slice.odb,ir_no_slice,ir-spread: FAIL .*power is given for u_slice3)
	rm -f $(CASES_DIR)/ir_no_slice.odb
