# Release 2.3 differs from release 2.2 in the value of REVISION and in one line of the credit check.
# Release 2.2 is rebuilt here from its commit, in the build folder, with those two lines changed
# alone, to prove that no other logic changed.
FOLD_RELEASE = b3c8981

# FOLD_BAD=revision or FOLD_BAD=credit leaves that edit out and FOLD_BAD=operator plants a fault on
# the release side, each in a folder of its own, so that each proof can be seen to fail
$(if $(filter-out revision credit operator,$(FOLD_BAD)),$(error FOLD_BAD takes revision, credit or operator))
FOLD_DIR = $(BUILD)/fold$(addprefix _,$(FOLD_BAD))
FOLD_LOGS = $(FOLD_DIR)/logs

# the value change, the credit check and the planted fault
FOLD_REVISION_EDIT = /localparam logic \[31:0\] REVISION =/s/32'h0000_0202/32'h0000_0203/
FOLD_CREDIT_EDIT = /assign credit_available\[j\] =/s/= copy\[j\] != 4'd0;/= (copy[j] != 4'd0) | credit_restore[j];/
FOLD_OPERATOR_EDIT = /assign push =/s/beat_end && beat_good/beat_end || beat_good/

# $(call fold_edit,FILE,SED SCRIPT) edits FILE in place and fails unless exactly one line changed
define fold_edit
	cp $(1) $(1).before
	sed -i -e "$(2)" $(1)
	diff $(1).before $(1) > $(1).diff || true
	@if [ "$$(grep -c '^[<>]' $(1).diff)" != 2 ] || ! grep -qx '[0-9]*c[0-9]*' $(1).diff; then \
	  cat $(1).diff; echo "$(1): the edit must change exactly one line"; exit 1; fi
	rm $(1).before $(1).diff
endef

# release 2.2 RTL with the release 2.3 lines
FOLD_TREE = $(FOLD_DIR)/$(FOLD_RELEASE)
FOLD_SRC = $(FOLD_DIR)/src

$(FOLD_TREE)/extracted:
	rm -rf $(FOLD_TREE)
	mkdir -p $(FOLD_TREE)
	git archive -o $(FOLD_TREE).tar $(FOLD_RELEASE) rtl
	tar -xf $(FOLD_TREE).tar -C $(FOLD_TREE)
	touch $@

$(FOLD_DIR)/src.stamp: FORCE $(FOLD_TREE)/extracted
	$(call content_stamp,$@,$(FOLD_TREE)/rtl/*.sv flow/fold.mk)

$(FOLD_SRC)/edited: $(FOLD_DIR)/src.stamp
	rm -rf $(FOLD_SRC)
	mkdir -p $(FOLD_SRC)
	cp -r $(FOLD_TREE)/rtl $(FOLD_SRC)/
	$(if $(filter revision,$(FOLD_BAD)),,$(call fold_edit,$(FOLD_SRC)/rtl/xbar_reg_core.sv,$(FOLD_REVISION_EDIT)))
	$(if $(filter credit,$(FOLD_BAD)),,$(call fold_edit,$(FOLD_SRC)/rtl/xbar_credit_return.sv,$(FOLD_CREDIT_EDIT)))
	$(if $(filter operator,$(FOLD_BAD)),$(call fold_edit,$(FOLD_SRC)/rtl/xbar_crosspoint.sv,$(FOLD_OPERATOR_EDIT)))
	touch $@

.PHONY: fold-sources
fold-sources: $(FOLD_SRC)/edited

$(FOLD_DIR)/current.stamp: FORCE
	$(call content_stamp,$@,$(sort $(PART_RTL) $(PLANE_RTL)))

# Each side of an RTL proof is written twice: as the word-level reference and in generic gates.
# The release side reads the files that the current flow reads, from the edited copy.
# $(call fold_side,FOLDER,SIDE,TOP,LIBS,SOURCES,BLACK BOXES)
define fold_side
	@mkdir -p $(1) $(FOLD_LOGS)
	$(call synth_ref_boxed,$(3),$(4),,$(1)/$(2).v,$(5),$(6)) > $(FOLD_LOGS)/$(notdir $(1))_$(2)_reference.log 2>&1 \
	  || (tail -20 $(FOLD_LOGS)/$(notdir $(1))_$(2)_reference.log; exit 1)
	$(call rtl_gates,$(3),$(4),$(1)/$(2).gates.v,$(5),$(6)) > $(FOLD_LOGS)/$(notdir $(1))_$(2)_gates.log 2>&1 \
	  || (tail -20 $(FOLD_LOGS)/$(notdir $(1))_$(2)_gates.log; exit 1)
endef

# The proof runs both ways, so that each release is once read word for word as the reference.
# $(call fold_rtl_proof,FOLDER,REFERENCE SIDE,CANDIDATE SIDE,TOP,CLOCKS,LIBS)
define fold_rtl_proof
	rm -rf $(1)/by_$(2)
	mkdir -p $(1)/by_$(2)/in $(FOLD_LOGS)
	cp $(1)/$(2).v $(1)/by_$(2)/in/reference.v
	cp $(1)/$(2).v.boxes $(1)/by_$(2)/in/reference.v.boxes
	cp $(1)/$(3).gates.v $(1)/by_$(2)/in/candidate.gates.v
	cp $(1)/$(3).v.boxes $(1)/by_$(2)/in/candidate.v.boxes
	$(call equiv_rtl_job,$(1)/by_$(2),$(4),$(5),$(6))
	$(call EQUIV_RUN,$(1)/by_$(2)) > $(abspath $(FOLD_LOGS))/$(notdir $(1))_by_$(2).log 2>&1 \
	  || (tail -20 $(abspath $(FOLD_LOGS))/$(notdir $(1))_by_$(2).log; exit 1)
	@$(call equiv_summary,$(1)/by_$(2))
endef

# partition RTL
FOLD_PART = $(FOLD_DIR)/part
FOLD_PART_RELEASE_RTL = $(patsubst rtl/%,$(FOLD_SRC)/rtl/%,$(PART_RTL))

$(FOLD_PART)/release.v $(FOLD_PART)/release.gates.v &: $(FOLD_SRC)/edited
	$(call fold_side,$(FOLD_PART),release,$(PART),$(PART_SS_LIBS),$(FOLD_PART_RELEASE_RTL))

$(FOLD_PART)/current.v $(FOLD_PART)/current.gates.v &: $(FOLD_DIR)/current.stamp
	$(call fold_side,$(FOLD_PART),current,$(PART),$(PART_SS_LIBS),$(PART_RTL))

$(FOLD_PART)/pass: $(FOLD_PART)/release.v $(FOLD_PART)/current.v
	@rm -f $@
	$(call fold_rtl_proof,$(FOLD_PART),release,current,$(PART),clk,$(PART_SS_LIBS))
	$(call fold_rtl_proof,$(FOLD_PART),current,release,$(PART),clk,$(PART_SS_LIBS))
	@touch $@

.PHONY: fold-equiv-part
fold-equiv-part: $(FOLD_PART)/pass

# top RTL, with the partition a black box on both sides
FOLD_PLANE = $(FOLD_DIR)/plane
FOLD_PLANE_RELEASE_RTL = $(patsubst rtl/%,$(FOLD_SRC)/rtl/%,$(PLANE_RTL))
FOLD_PLANE_LIBS = $(call asap7_libs,SS,$(PART_VT)) $(PLANE_TABLE_LIB)

$(FOLD_PLANE)/release.v $(FOLD_PLANE)/release.gates.v &: $(FOLD_SRC)/edited
	$(call fold_side,$(FOLD_PLANE),release,$(PLANE),$(FOLD_PLANE_LIBS),$(FOLD_PLANE_RELEASE_RTL),$(PART))

$(FOLD_PLANE)/current.v $(FOLD_PLANE)/current.gates.v &: $(FOLD_DIR)/current.stamp
	$(call fold_side,$(FOLD_PLANE),current,$(PLANE),$(FOLD_PLANE_LIBS),$(PLANE_RTL),$(PART))

$(FOLD_PLANE)/pass: $(FOLD_PLANE)/release.v $(FOLD_PLANE)/current.v
	@rm -f $@
	$(call fold_rtl_proof,$(FOLD_PLANE),release,current,$(PLANE),clk reg_clk,$(FOLD_PLANE_LIBS))
	$(call fold_rtl_proof,$(FOLD_PLANE),current,release,$(PLANE),clk reg_clk,$(FOLD_PLANE_LIBS))
	@touch $@

.PHONY: fold-equiv-plane
fold-equiv-plane: $(FOLD_PLANE)/pass

# both proofs, each with its wall time; the target fails if either failed
FOLD_PROOFS = fold-equiv-part fold-equiv-plane
FOLD_LIST = $(FOLD_DIR)/proofs.txt

.PHONY: fold-equiv
fold-equiv:
	@mkdir -p $(FOLD_DIR); : > $(FOLD_LIST); failed=0; \
	for proof in $(FOLD_PROOFS); do \
	  echo "== $$proof"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$proof; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%s\t%d s\t%s\n' "$$verdict" $$(($$(date +%s) - start)) "$$proof" >> $(FOLD_LIST); \
	done; \
	cat $(FOLD_LIST); \
	if [ $$failed -ne 0 ]; then echo "fold-equiv: $$failed proofs failed"; exit 1; fi
