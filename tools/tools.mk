# synthesis: gatesyn
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,top,sources,sdc,black boxes,dont use,folder,threads)
define synthesize
	@mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_DONT_USE='$(5)' SYNTH_OUT='$(6)' SYNTH_LIBERTY='$(SLOW_LIBERTY)' \
	SYNTH_THREADS='$(7)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(6)/synth.log || true
endef

# equivalence: eqcheck, against a reference that gatesyn writes from the RTL
# $(call prove_equal,folder,top,netlist,stages,clocks,sources)
define prove_equal
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_THREADS='$(THREADS)' EQCHECK_WALL_S=3600 \
	sh tools/eqcheck.sh $(1) $(2) $(3) $(4) '$(5)' -- $(6) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
	@grep -h 'Verdict' $(1).log
endef

# $(call prove_equal_scan,folder,top,netlist,stages,clocks,sources,threads)
# As prove_equal, for a netlist with stitched scan chains: scan_en is held at 0 and the scan
# outputs are taken off the reference and the netlist.
define prove_equal_scan
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_THREADS='$(7)' EQCHECK_WALL_S=900 \
	EQCHECK_CONSTANTS='scan_en: 0' EQCHECK_REMOVE_PORTS='scan_out' \
	sh tools/eqcheck.sh $(1) $(2) $(3) $(4) '$(5)' -- $(6) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
	@grep -h 'Verdict' $(1).log
endef

# router: laypnr, which takes OpenROAD's commands and the flow's OPENROAD_EXE
ROUTER_EXE ?= $(shell command -v laypnr)
ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(THREADS) -exit

# clock tree bound of the router
# Its tree builder spends skew on timing unless bounded, and the sign-off clock check
# holds port registers to 30 ps from the mean arrival.
ROUTER_CTS_OPTIONS := -max_skew 30

# repair after detailed routing, the flow's POST_DETAIL_ROUTE_TCL for the partition
ROUTER_ROUTE_HOOK := $(CURDIR)/tools/route_repair.tcl

# simulator: poppy, four-state, for the own sign-off scripts
# $(SIMULATE) LIST TOP LOG passes only on the bench's own PASS line
SIMULATE := sh tools/simulate.sh
