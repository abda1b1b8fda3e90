# synthesis: gatesyn
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,top,sources,sdc,black boxes,dont use,folder)
define synthesize
	@mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_DONT_USE='$(5)' SYNTH_OUT='$(6)' SYNTH_LIBERTY='$(SLOW_LIBERTY)' \
	SYNTH_THREADS='$(THREADS)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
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

# router: laypnr, which takes OpenROAD's commands and the flow's OPENROAD_EXE
ROUTER_EXE ?= $(shell command -v laypnr)
ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(THREADS) -exit
