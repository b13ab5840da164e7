# The project's own checks beside sign-off, on the final database unless told otherwise
#   make check-own CHECK_DB=build/curacao_dfc/4_place.odb CHECK_NETLIST=build/checks/netlist/4_place.v

CHECK_DB ?= build/curacao_dfc/6_final.odb
CHECK_NETLIST ?= build/curacao_dfc/6_final.v
CHECK_GDS ?= build/curacao_dfc/6_final.gds
CHECK_FLOORPLAN_DB ?= build/curacao_dfc/2_floorplan.odb
CHECK_SDC ?= constraints/curacao_dfc.func.sdc
CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECKS := flow/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit

# Clock tree limits at the slow corner, in ns (Curacao-DFC floorplan, Clocking)
CLK_INSERTION_LIMIT_NS := 5.5
CLK_SKEW_LIMIT_NS := 1.0
RING_INSERTION_LIMIT_NS := 5.5
RING_SKEW_LIMIT_NS := 0.5

.PHONY: check-own check-scan check-xprop check-utilization check-clock-tree check-clock-nets check-targets \
  check-antenna-gds check-antenna-gds-test

# Every check runs, and the target fails if any of them failed
check-own:
	$(MAKE) -k check-scan check-xprop check-utilization check-clock-tree check-clock-nets check-targets \
	  check-antenna-gds

# Run a check with a time limit and keep its log
# A check passes only on exit status 0 with its own PASS line last. A crash, a time-out or
# a script error gets a FAIL line here, so no check ends without a verdict.
define run_check
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	timeout $(3) $(1) > $(CHECK_OUT)/$(2).log 2>&1 || status=$$?; \
	grep -v '^\[WARNING' $(CHECK_OUT)/$(2).log || true; \
	last=$$(tail -n 1 $(CHECK_OUT)/$(2).log); \
	case "$$status:$$last" in \
	  "0:PASS $(2):"*) ;; \
	  *"FAIL $(2):"*) exit 1 ;; \
	  *) echo "FAIL $(2): exited with status $$status without a verdict" | tee -a $(CHECK_OUT)/$(2).log; exit 1 ;; \
	esac
endef

check-scan:
	$(call run_check,env NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/scan_shift THREADS=$(CHECK_THREADS) \
	  bash $(CHECKS)/scan_shift.sh,scan_shift,1800)

check-xprop:
	$(call run_check,env NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/reset_xprop bash $(CHECKS)/reset_xprop.sh,reset_xprop,1200)

check-utilization:
	$(call run_check,env DB=$(CHECK_DB) FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) \
	  $(CHECK_OPENROAD) $(CHECKS)/utilization.tcl,utilization,300)

check-clock-tree:
	$(call run_check,env DB=$(CHECK_DB) SDC=$(CHECK_SDC) PLATFORM_DIR=build/platform \
	  CLK_INSERTION_LIMIT_NS=$(CLK_INSERTION_LIMIT_NS) CLK_SKEW_LIMIT_NS=$(CLK_SKEW_LIMIT_NS) \
	  RING_INSERTION_LIMIT_NS=$(RING_INSERTION_LIMIT_NS) RING_SKEW_LIMIT_NS=$(RING_SKEW_LIMIT_NS) \
	  $(CHECK_OPENROAD) $(CHECKS)/clock_tree.tcl,clock_tree,600)

# Every net of both trees against the sign-off slew limit, at the placement estimate
check-clock-nets:
	$(call run_check,env DB=$(CHECK_DB) SDC=$(CHECK_SDC) PLATFORM_DIR=build/platform \
	  REPORT=$(CHECK_OUT)/clock_nets.rpt CLOCK_NET_SLEW_LIMIT_NS=0.5 \
	  $(CHECK_OPENROAD) $(CHECKS)/clock_nets.tcl,clock_nets,600)

check-targets:
	$(call run_check,env DB=$(CHECK_DB) DESIGN=design.json IHP_DESIGN=designs/curacao_dfc_ihp.json \
	  $(CHECK_OPENROAD) $(CHECKS)/check_targets.tcl,targets,300)

# Antenna ratios on the GDS, cells' and banks' layouts included, level by level
# Sign-off's antenna check runs check_antennas on the database, which sees a cell or bank
# only through its LEF (the flow's copy of the cell LEF, without diode_2's gate area).
# This reads the drawn layout itself, so a LEF value that differs from the layout shows
# here as a net over the limit.
check-antenna-gds:
	$(call run_check,env GDS=$(CHECK_GDS) DB=$(CHECK_DB) OUT=$(CHECK_OUT)/antenna_gds THREADS=$(CHECK_THREADS) \
	  bash $(CHECKS)/antenna_gds.sh,antenna_gds,3600)

# The measurement alone on its five small layouts, two of which it must fail
check-antenna-gds-test:
	$(call run_check,python3 $(CHECKS)/antenna_gds_test.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(CHECK_OUT)/antenna_gds_test,antenna_gds_test,600)

# Netlist of any stage's database, for the two simulations
$(CHECK_OUT)/netlist/%.v: build/curacao_dfc/%.odb
	@mkdir -p $(dir $@)
	DB=$< NETLIST=$@ $(CHECK_OPENROAD) $(CHECKS)/write_netlist.tcl
