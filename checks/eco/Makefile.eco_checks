# Timing of the paths that the top's metal-only ECO makes

ECO_PATHS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
ECO_PATHS_PYTHON ?= python3
ECO_PATHS_THREADS ?= 4
ECO_PATHS_WORK ?= build/eco_paths
ECO_PATHS_LIST ?= checks/eco/bnd_top_paths.txt
ECO_PATHS_PATCH ?= eco/bnd_top.eco

# Inputs of the patched top (eco) and of release 1.2's top (base)
# A level's sign-off extraction of a corner is read when it is newer than the
# netlist, and the flow's final SPEF otherwise. The report names the file.
ECO_PATHS_NETLIST_eco ?= build/flow/bnd_top_metal_eco/6_final.v
ECO_PATHS_SPEF_eco ?= build/flow/bnd_top_metal_eco/6_final.spef
ECO_PATHS_SIGNOFF_eco ?= build/signoff/bnd_top_eco/parasitics
ECO_PATHS_NETLIST_base ?= build/flow/bnd_top/6_final.v
ECO_PATHS_SPEF_base ?= build/flow/bnd_top/6_final.spef
ECO_PATHS_SIGNOFF_base ?= build/signoff/bnd_top/parasitics
ECO_PATHS_SDC_func ?= constraints/bnd_top_func.sdc
ECO_PATHS_SDC_shift ?= constraints/bnd_top_shift.sdc
ECO_PATHS_VIEWS ?= build/flow/carrier_views
ECO_PATHS_VIEW_ss = $(ECO_PATHS_VIEWS)/bnd_carrier_slow.lib
ECO_PATHS_VIEW_ff = $(ECO_PATHS_VIEWS)/bnd_carrier_fast.lib
ECO_PATHS_EXTRACTION_ss = SS
ECO_PATHS_EXTRACTION_ff = FF

# The kit's cell lists are the flat run's (Makefile.flat).
ECO_PATHS_LISTS ?= build/flat
ECO_PATHS_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PATHS_MACRO_LIBERTY = $(ECO_PATHS_KIT_LIB)/fakeram_256x128.lib $(ECO_PATHS_KIT_LIB)/fakeregfile_128x64.lib

ECO_PATHS_SESSIONS ?= $(foreach role,eco base,$(addprefix $(role)_,func_ss func_ff shift_ss shift_ff))

.PHONY: eco-paths eco-paths-sessions eco-paths-selftest FORCE_ECO_PATHS
FORCE_ECO_PATHS:

# ECO_PATHS_JUDGE_ONLY=1 judges the sessions already in ECO_PATHS_WORK.
ECO_PATHS_JUDGE_ONLY ?= 0
ifeq ($(ECO_PATHS_JUDGE_ONLY),1)
ECO_PATHS_RUN =
else
ECO_PATHS_RUN = eco-paths-sessions
endif

eco-paths: $(ECO_PATHS_RUN)
	$(ECO_PATHS_PYTHON) checks/eco/judge_paths.py --work $(ECO_PATHS_WORK) --sessions $(ECO_PATHS_SESSIONS) \
		--list $(ECO_PATHS_LIST) --output $(ECO_PATHS_WORK)/eco_paths.rpt

# Each session runs single-threaded, so ECO_PATHS_THREADS sessions run at once.
eco-paths-sessions: $(ECO_PATHS_LISTS)/liberty_ss.txt $(ECO_PATHS_LISTS)/liberty_ff.txt
	$(MAKE) --no-print-directory -f $(ECO_PATHS_MAKEFILE) -j$(ECO_PATHS_THREADS) \
		$(addprefix $(ECO_PATHS_WORK)/session-,$(ECO_PATHS_SESSIONS))

eco_paths_word = $(word $(1),$(subst _, ,$*))
$(ECO_PATHS_WORK)/session-%: FORCE_ECO_PATHS
	rm -rf $(ECO_PATHS_WORK)/$*
	mkdir -p $(ECO_PATHS_WORK)/$*
	extraction=$(ECO_PATHS_SIGNOFF_$(call eco_paths_word,1))/$(ECO_PATHS_EXTRACTION_$(call eco_paths_word,3)).spef; \
	spef=$(ECO_PATHS_SPEF_$(call eco_paths_word,1)); \
	if [ -f $$extraction ] && [ $$extraction -nt $(ECO_PATHS_NETLIST_$(call eco_paths_word,1)) ]; then \
		spef=$$extraction; \
	fi; \
	ECO_ROLE=$(call eco_paths_word,1) ECO_MODE=$(call eco_paths_word,2) ECO_CORNER=$(call eco_paths_word,3) \
	ECO_OUT=$(ECO_PATHS_WORK)/$* ECO_TOP=bnd_top \
	ECO_CELL_LIBERTY="$$(cat $(ECO_PATHS_LISTS)/liberty_$(call eco_paths_word,3).txt)" \
	ECO_MACRO_LIBERTY="$(ECO_PATHS_MACRO_LIBERTY) $(ECO_PATHS_VIEW_$(call eco_paths_word,3))" \
	ECO_NETLIST=$(ECO_PATHS_NETLIST_$(call eco_paths_word,1)) ECO_SPEF=$$spef \
	ECO_SDC=$(ECO_PATHS_SDC_$(call eco_paths_word,2)) ECO_PATH_LIST=$(ECO_PATHS_LIST) ECO_PATCH=$(ECO_PATHS_PATCH) \
	$(STA) -no_init -no_splash -threads 1 -exit checks/eco/new_paths.tcl > $(ECO_PATHS_WORK)/$*/session.log 2>&1 \
		|| { grep -h "ECO-ERROR\|^Error" $(ECO_PATHS_WORK)/$*/session.log; exit 1; }
	grep -q "^complete 1" $(ECO_PATHS_WORK)/$*/results.txt

# Bad inputs that must each fail
eco-paths-selftest: $(ECO_PATHS_LISTS)/liberty_ss.txt $(ECO_PATHS_LISTS)/liberty_ff.txt
	ECO_PATHS_WORK=$(ECO_PATHS_WORK)/selftest MAKE="$(MAKE)" ECO_PATHS_MAKEFILE=$(ECO_PATHS_MAKEFILE) \
		ECO_PATHS_NETLIST=$(ECO_PATHS_NETLIST_eco) ECO_PATHS_SPEF=$(ECO_PATHS_SPEF_eco) \
		ECO_PATHS_BASE_NETLIST=$(ECO_PATHS_NETLIST_base) ECO_PATHS_LIST=$(ECO_PATHS_LIST) \
		ECO_PATHS_SDC=$(ECO_PATHS_SDC_func) ECO_PATHS_THREADS=$(ECO_PATHS_THREADS) \
		bash checks/eco/selftest.sh
