# Functional ECO on the routed release database, included by the Makefile
#
# The release's RTL and scripts stay as they are, so that make final rebuilds its database. The
# fix stands as patches in eco/, applied to a copy of the sources. The patched RTL is synthesized
# with the release's settings, and the stages below change the routed release database to it.

PATCH_BUILD ?= $(PROJECT_DIR)/build/$(DESIGN)_patch
PATCH_SRC := $(PATCH_BUILD)/src
PATCH_STAMPS := $(PATCH_BUILD)/stamps
PATCH_FILES := $(sort $(wildcard eco/*.patch))
PATCH_RTL_SOURCES = $(addprefix $(PATCH_SRC)/,$(RTL_SOURCES))
PATCH_NETLIST := $(PATCH_BUILD)/synth/$(DESIGN).v

# Sources copied into the patched tree: the RTL, the bench and its data
PATCH_COPIED = $(RTL_SOURCES) tb/offload_engine_tb.sv $(sort $(wildcard tests/cases/*))

.PHONY: patch_rtl patch_synth

$(PATCH_STAMPS)/patch_rtl.key: FORCE
	@mkdir -p $(PATCH_STAMPS)
	$(call write_key,$(PATCH_COPIED) $(PATCH_FILES),$(PATCH_FILES))

$(PATCH_STAMPS)/patch_synth.key: $(PATCH_STAMPS)/patch_rtl.key FORCE
	$(call write_key,$(PATCH_STAMPS)/patch_rtl.key $(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(UNITS) $(THREADS))

# Patched sources
patch_rtl: $(PATCH_SRC)/.applied
$(PATCH_SRC)/.applied: $(PATCH_STAMPS)/patch_rtl.key
	rm -rf $(PATCH_SRC) && mkdir -p $(PATCH_SRC)
	tar -cf - $(PATCH_COPIED) | tar -xf - -C $(PATCH_SRC)
	for patch in $(PATCH_FILES); do patch -d $(PATCH_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
patch_synth: $(PATCH_NETLIST)
$(PATCH_NETLIST): $(PATCH_STAMPS)/patch_synth.key | $(PATCH_SRC)/.applied
	@mkdir -p $(dir $@)
	SYNTH_OUT=$(dir $@) SYNTH_SOURCES="$(PATCH_RTL_SOURCES)" $(SYNTHESIZE) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -E "FLOW-040" $(dir $@)synth.log
