# =============================================================================
# equiv.mk: layout netlist proved equal to the RTL
# =============================================================================

EQUIV_DIR           ?= $(BUILD)/equiv
EQUIV_RTL_FILES     ?= $(RTL_FILES)
EQUIV_THREADS       ?= 4
EQUIV_BUDGET_S      ?= 1800
EQUIV_JOB           ?= tools/equiv_job.yaml
EQUIV_REMOVE_PORTS  ?= scan_out
EQUIV_SELFTEST_PORT ?= out_valid

# Hints of the synthesis that gave the reference; a release whose stages lie
# apart names them here, since SYNTH_STAGES on a command line reaches the
# synthesis of every earlier release too
EQUIV_STAGES        ?= $(SYNTH_STAGES)

# A fix plan whose spare flops stand for RTL registers; empty for none
EQUIV_ALIASES       ?=

EQUIV_IN            := $(EQUIV_DIR)/in
EQUIV_NETLIST       := $(EQUIV_IN)/$(SYNTH_TOP).v
EQUIV_REFERENCE     := $(EQUIV_IN)/reference.v
EQUIV_SELFTEST      := $(EQUIV_DIR)/selftest

# Every Vt that layout repair may use, at SS, and the SRAM view
EQUIV_LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS          ?= $(foreach vt,R L SL, \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                       $(foreach macro,$(SYNTH_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The RTL ties the scan outputs low and the chains drive them in layout, so
# both sides leave them out.
$(EQUIV_NETLIST): $(LAYOUT_NETLIST) tools/strip_ports.tcl tools/alias_registers.tcl $(EQUIV_ALIASES)
	@mkdir -p $(@D)
	@tclsh tools/strip_ports.tcl $< $@ $(EQUIV_REMOVE_PORTS) || { rm -f $@; exit 1; }
	@test -z "$(EQUIV_ALIASES)" || tclsh tools/alias_registers.tcl $@ $(EQUIV_ALIASES) || { rm -f $@; exit 1; }

$(EQUIV_REFERENCE): $(EQUIV_RTL_FILES) tools/equiv.mk
	@test -n "$(strip $(EQUIV_RTL_FILES))" || { echo "equiv.mk: no RTL files (design.json or EQUIV_RTL_FILES)" >&2; exit 1; }
	@mkdir -p $(@D)
	@parameters=""; set -- $(SYNTH_PARAMETERS); \
	while [ $$# -ge 2 ]; do parameters="$$parameters -G $$1=$$2"; shift 2; done; \
	$(SYNTH_EXE) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --ignore-assertions \
	  $(addprefix -I ,$(RTL_INCLUDES)) $$parameters \
	  --findings $@.found -o $@ $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(EQUIV_DIR)/reference.log >&2; exit 1; }

$(EQUIV_DIR)/eq.yaml: $(EQUIV_JOB) tools/equiv.mk
	@mkdir -p $(@D)
	@libs=""; \
	for lib in $(EQUIV_LIBS); do \
	  test -f $$lib || { echo "equiv.mk: missing library $$lib" >&2; exit 1; }; \
	  libs="$$libs,'$$lib'"; \
	done; \
	sed -e '/^#/d' \
	    -e "s|@TOP@|$(SYNTH_TOP)|g" \
	    -e "s|@LIBERTY_FILES@|$${libs#,}|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" $< > $@

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# $(call equiv_run,FOLDER) runs FOLDER/eq.yaml with the synthesis stages as
# hints and leaves the exit code in FOLDER/eq.status. The checker refuses a
# path through a link and inputs in its own folder, so it runs in the real
# path of FOLDER with its inputs in FOLDER/in.
define equiv_run
	@test -d $(EQUIV_STAGES) || { echo "equiv.mk: no synthesis stages in $(EQUIV_STAGES)" >&2; exit 1; }
	@rm -rf $(1)/in/stages $(1)/eq.status && cp -r $(EQUIV_STAGES) $(1)/in/stages
	@cd "$$(realpath $(1))" && { /usr/bin/time -v -o eq.time $(EQUIV_EXE) --config eq.yaml > eq.log 2>&1; \
	  echo $$? > eq.status; }
	@grep -h -E 'Verdict' $(1)/eq.log | sed 's/^.*\] //' || true
	@grep -h -E 'Elapsed|Maximum resident' $(1)/eq.time | sed 's/^\s*/  /'
endef

# Only exit 0 passes: 1 is a difference and 2 a search without an answer.
$(EQUIV_DIR)/equiv.pass: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV_DIR)/eq.yaml
	@rm -f $@
	@echo "equivalence of $(LAYOUT_NETLIST) with the RTL"
	$(call equiv_run,$(EQUIV_DIR))
	@status=$$(cat $(EQUIV_DIR)/eq.status); test "$$status" = 0 \
	  || { echo "equiv: FAIL (exit $$status), see $(EQUIV_DIR)/eq.log" >&2; exit 1; }
	@echo "$(LAYOUT_NETLIST)" > $@
	@echo "equiv: PASS"

# In a copy of the netlist the buffer or inverter that drives one output
# becomes its opposite, and the check must find the difference. A change deep
# in the datapath gave no verdict (exit 2) after 15 minutes, because from an
# unknown start it never reached a port.
$(EQUIV_SELFTEST)/in/$(SYNTH_TOP).v: $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	@awk -v port=$(EQUIV_SELFTEST_PORT) ' \
	  index($$0, ".Y(" port ")") && previous ~ /^ (BUF|INV)x[0-9]+[a-z0-9]*_ASAP7_75t_[A-Z]+ / { \
	    if (previous ~ /^ BUF/) sub(/^ BUFx[0-9]+[a-z0-9]*_/, " INVx2_", previous); \
	    else sub(/^ INVx[0-9]+[a-z0-9]*_/, " BUFx2_", previous); \
	    changed = 1 \
	  } \
	  NR > 1 { print previous } \
	  { previous = $$0 } \
	  END { print previous; if (!changed) exit 1 }' $< > $@ \
	  || { rm -f $@; echo "equiv.mk: no buffer or inverter drives $(EQUIV_SELFTEST_PORT)" >&2; exit 1; }
	@echo "changed: $$(diff $< $@ | grep '^>' | cut -c3-)"

.PHONY: equiv equiv-selftest

equiv: $(EQUIV_DIR)/equiv.pass

equiv-selftest: $(EQUIV_SELFTEST)/in/$(SYNTH_TOP).v $(EQUIV_REFERENCE) $(EQUIV_DIR)/eq.yaml
	@cp $(EQUIV_REFERENCE) $(EQUIV_REFERENCE).boxes $(EQUIV_SELFTEST)/in/
	@cp $(EQUIV_DIR)/eq.yaml $(EQUIV_SELFTEST)/eq.yaml
	$(call equiv_run,$(EQUIV_SELFTEST))
	@status=$$(cat $(EQUIV_SELFTEST)/eq.status); \
	case $$status in \
	  1) echo "equiv-selftest: failed as it must on the changed gate (exit 1)" ;; \
	  0) echo "equiv-selftest: the check passed on a changed gate" >&2; exit 1 ;; \
	  *) echo "equiv-selftest: no verdict on the changed gate (exit $$status)" >&2; exit 1 ;; \
	esac
