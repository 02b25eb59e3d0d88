# ============================================================================
# releases.mk : rebuilds of earlier releases and their proofs
# ============================================================================

# Rules here must not take over the including Makefile's default goal
RELEASES_SAVED_GOAL := $(.DEFAULT_GOAL)

.PHONY: release-1.3 release-1.3-proof

# ----------------------------------------------------------------------------
# Release 1.3, the revision ECO on release 1.2's layout
# ----------------------------------------------------------------------------
# Its own flow lays out release 1.2 and then makes the ECO on that layout.
# The flow copies the files that git tracks into its patched copy, so the
# archive gets an index of its own before the first build.
RELEASE_1_3     := b2675e03f2331c90ef540f2ec9dce14009daeeb4
RELEASE_1_3_DIR ?= build/release-1.3
RELEASE_1_3_ECO  = $(RELEASE_1_3_DIR)/src/build/eco
RELEASE_1_3_DEF ?= $(RELEASE_1_3_ECO)/final.def
# Release 1.2's layout, laid out on the way
RELEASE_1_2_DEF ?= $(RELEASE_1_3_DIR)/src/build/flow/final.def

release-1.3:
	@mkdir -p $(RELEASE_1_3_DIR)
	@test -d $(RELEASE_1_3_DIR)/src/.git || { \
	    git archive --prefix=src/ $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR) && \
	    git -C $(RELEASE_1_3_DIR)/src init -q && git -C $(RELEASE_1_3_DIR)/src add -A; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(RELEASE_1_3_DIR)/src eco-revision THREADS=$(THREADS)
	sed 's|  .*|  $(RELEASE_1_3_DEF)|' runs/release_1_3_final_def.sha256 | sha256sum -c -
	sed 's|  .*|  $(RELEASE_1_2_DEF)|' runs/release_1_2_final_def.sha256 | sha256sum -c -

# ----------------------------------------------------------------------------
# Proof of the RTL against release 1.3's layout
# ----------------------------------------------------------------------------
# The RTL holds the change that the ECO made, so the final netlist of the ECO
# must prove equal to it. Set aside by name are the spare groups and the
# gates that release 1.3's RTL kept by attribute though nothing read them: 16
# of the input stage's prefix adders and 24 of the ACS adders of the Viterbi
# decoder. The RTL no longer forms them, but release 1.3's netlist holds them.
RELEASE_1_3_PROOF ?= $(RELEASE_1_3_DIR)/proof
RELEASE_1_3_TECH   = $(RELEASE_1_3_DIR)/src/build/flow/tech

# The RTL is built with release 1.3's number in place of the design file's,
# so that the proof shows that a later release changes nothing but the number
RELEASE_1_3_REVISION ?= 8'h13
RELEASE_1_3_DEFINES   = $(strip $(filter-out PLCRX_REVISION=%,$(RTL_DEFINES)) PLCRX_REVISION=$(RELEASE_1_3_REVISION))

RELEASE_1_3_SPARES      := spare_group_*
RELEASE_1_3_INPUT_STAGE := _59874_ _59875_ _59877_ _59879_ _59881_ _59883_ _59885_ _59887_ \
                           _59932_ _59937_ _59938_ _59939_ _59940_ _59941_ _59942_ _59943_
RELEASE_1_3_VITERBI     := _59890_ _59891_ _59892_ _59894_ _59895_ _59896_ _59898_ _59899_ \
                           _59900_ _59903_ _59904_ _59905_ _59908_ _59909_ _59910_ _59913_ \
                           _59914_ _59915_ _59917_ _59918_ _59919_ _59921_ _59922_ _59923_
RELEASE_1_3_SET_ASIDE   := $(RELEASE_1_3_SPARES) $(RELEASE_1_3_INPUT_STAGE) $(RELEASE_1_3_VITERBI)

release-1.3-proof: release-1.3
	@rm -rf $(RELEASE_1_3_PROOF) && mkdir -p $(RELEASE_1_3_PROOF)
	@echo "release-1.3-proof: RTL of the checkout with the defines $(RELEASE_1_3_DEFINES) (design file: $(RTL_DEFINES)), against $(RELEASE_1_3_ECO)/final.odb"
	@echo "release-1.3-proof: set aside by name: $(RELEASE_1_3_SPARES), $(words $(RELEASE_1_3_INPUT_STAGE)) gates of the input stage, $(words $(RELEASE_1_3_VITERBI)) of the Viterbi decoder"
	@start=$$(date +%s); \
	FLOW_DIR=$(RELEASE_1_3_PROOF) PROOF_ODB=$(RELEASE_1_3_ECO)/final.odb PROOF_SET_ASIDE='$(RELEASE_1_3_SET_ASIDE)' \
	    PROOF_HINTS=$(RELEASE_1_3_ECO)/synth/hints TECH_DIR=$(RELEASE_1_3_TECH) TECH_TCL=$(RELEASE_1_3_TECH)/tech.tcl \
	    RTL_FILES='$(RTL_FILES)' RTL_DEFINES="$(RELEASE_1_3_DEFINES)" $(PROOF_RUN) > $(RELEASE_1_3_PROOF)/proof.log 2>&1; \
	status=$$?; echo "release-1.3-proof: $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] || tail -20 $(RELEASE_1_3_PROOF)/proof.log; \
	$(PROOF_VERDICT) $(RELEASE_1_3_PROOF) && [ $$status -eq 0 ]

.DEFAULT_GOAL := $(RELEASES_SAVED_GOAL)
