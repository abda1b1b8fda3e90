# ECO steps that use the tools' own commands

# repair on routed wires: laypnr's repair_routed_timing, sourced by the ECO script
ECO_ROUTED_REPAIR := tools/eco_routed_repair.tcl

# equivalence of a netlist after an ECO with the netlist it started from: eqcheck
# $(call prove_eco_equal,folder,top,golden netlist,candidate netlist,clocks,liberty)
define prove_eco_equal
	SYNTH_LIBERTY='$(6)' SYNTH_THREADS='$(ECO_THREADS)' EQCHECK_WALL_S=1800 \
	sh tools/eqcheck_netlists.sh $(1) $(2) $(3) $(4) '$(5)' > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
	@grep -h 'Verdict' $(1).log
endef

# equivalence of a netlist with a functional patch and the resynthesised netlist: eqcheck
# $(call prove_patch,folder,top,golden netlist,candidate netlist,clocks,liberty,expect)
# expect is equal, or differs for a bad candidate, which passes only on a proved difference.
define prove_patch
	SYNTH_LIBERTY='$(6)' SYNTH_THREADS='$(ECO_THREADS)' EQCHECK_WALL_S=1800 EQCHECK_CONSTANTS='scan_en: 0' \
	sh tools/eqcheck_patch.sh $(1) $(2) $(3) $(4) '$(5)' $(7) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
	@grep -h 'Verdict' $(1).log
endef
