# The project's own checks beside sign-off, on the final database and netlist unless given others

CHECK_ODB ?= $(FLOW_DIR)/final.odb
CHECK_NETLIST ?= $(if $(filter %final.odb,$(CHECK_ODB)),$(dir $(CHECK_ODB))final.v,$(FLOW_DIR)/final.v)
CHECK_SPEF ?= $(if $(filter %final.odb,$(CHECK_ODB)),$(dir $(CHECK_ODB))final.spef)
CHECK_DIR ?= build/checks
CHECK_RTL ?= rtl
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads 4
CHECK_ESTIMATE ?= $(if $(filter %grt.odb %grt_hold.odb %route.odb %clock_balance.odb,$(CHECK_ODB)),global,placement)
CHECK_PARASITICS = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--estimate $(CHECK_ESTIMATE))
CORNER_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
CORNER_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
MODE_SDC_func = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

CLOCK_TREE_CHECKS := check-clock-tree-slow check-clock-tree-fast
CLOCK_SLEW_CHECKS := $(foreach mode,func shift,$(foreach corner,slow typical fast,check-clock-slew-$(mode)-$(corner)))
OWN_CHECKS := check-scan-chains check-reset-x check-latency check-utilisation check-slvt check-spares \
  $(CLOCK_TREE_CHECKS) $(CLOCK_SLEW_CHECKS) check-gate-enables

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them did.
own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# every clock gate's enable timed in both modes at SS, TT and FF (flow/gate_enable_table.tcl)
check-gate-enables:
	$(MAKE) gate-enable-table GATE_ENABLE_RECORD=$(CHECK_DIR)/gate_enables.rst

check-scan-chains:
	$(PYTHON) tests/scan/run_scan.py $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

check-reset-x:
	bash tests/xcheck/run.sh $(CHECK_DIR)/xcheck $(CHECK_RTL)

check-latency:
	bash tests/latency/run.sh $(CHECK_DIR)/latency $(CHECK_RTL)

# The plan's utilization is a placement figure of the functional cells: spares, tree, hold and repair buffers come
# on top of it.
check-utilisation: $(FLOW_DIR)/spares.odb
	$(OPENROAD_PYTHON) scripts/check_utilisation.py $<

check-slvt:
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(CHECK_ODB)

# Every stage after the spare stage must leave the spares as that stage placed them, so its database is the reference.
# On an ECO's database the spares that its change list names are judged against the list instead.
check-spares:
	$(OPENROAD_PYTHON) scripts/check_spares.py --reference $(FLOW_DIR)/spares.odb --odb $(CHECK_ODB) \
	  $(if $(SPARE_DISTANCE),--limit $(SPARE_DISTANCE)) $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

# one session a corner
$(CLOCK_TREE_CHECKS): check-clock-tree-%: $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	$(OPENROAD_PYTHON) scripts/check_clock_tree.py --odb $(CHECK_ODB) --corner $* --sdc $(SDC_FUNC) \
	  $(CHECK_PARASITICS) $(CORNER_LIBS_$*)

# one session a mode and corner
# The SPEF is required, since a clock pin's slew reads low without its routed wire.
$(CLOCK_SLEW_CHECKS): check-clock-slew-%: $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	$(OPENROAD_PYTHON) scripts/check_clock_slew.py --odb $(CHECK_ODB) --spef "$(CHECK_SPEF)" \
	  --mode $(word 1,$(subst -, ,$*)) --corner $(word 2,$(subst -, ,$*)) --sdc $(MODE_SDC_$(word 1,$(subst -, ,$*))) \
	  $(if $(CLOCK_SLEW_LIMIT),--limit $(CLOCK_SLEW_LIMIT)) $(CORNER_LIBS_$(word 2,$(subst -, ,$*)))
