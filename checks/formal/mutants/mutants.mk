# proofs that a surviving mutant changes no output of its level, and the same
# proofs on caught mutants of the same units, which must fail
# the table's expect column holds each proof's recorded verdict: equal,
# different, or open where the checker gave no answer

MUTANT_TABLE = checks/formal/mutants/mutant_rtl.py
MUTANT_PROOFS = $(BUILD)/mutant_proofs
MUTANT_PROOF_JOBS ?= 2

# $(call mutant_names,expect)
mutant_names = $(shell python3 $(MUTANT_TABLE) --list $(1))

# level settings: design, rtl below a root, sdc, macros, black boxes, clocks, several clocks, resets
MUTANT_DESIGN_part = mpc_part
MUTANT_DESIGN_top = muang_mpc
mutant_rtl_part = $(patsubst $(RTL_DIR)/%,$(1)/%,$(PART_RTL))
mutant_rtl_top = $(patsubst $(RTL_DIR)/%,$(1)/%,$(TOP_RTL))
MUTANT_SDC_part = $(SDC_PART)
MUTANT_SDC_top = $(SDC_TOP)
MUTANT_MACROS_part = $(PART_MACROS)
MUTANT_MACROS_top = $(TOP_MACROS)
MUTANT_BOXES_part =
MUTANT_BOXES_top = mpc_part
MUTANT_CLOCKS_part = clk_core
MUTANT_CLOCKS_top = clk_core clk_ring tck
MUTANT_SEVERAL_part =
MUTANT_SEVERAL_top = several
MUTANT_RESETS_part = rst_core_n=0
MUTANT_RESETS_top = rst_core_n=0 rst_ring_n=0 trst_n=0

# the level's own RTL as the reference, once for all proofs of the level
$(MUTANT_PROOFS)/reference/part/ref.v: $(PART_RTL)
	$(call mutant_reference,$(@D),mpc_part,$(PART_RTL),$(PART_MACROS),)

$(MUTANT_PROOFS)/reference/top/ref.v: $(TOP_RTL)
	$(call mutant_reference,$(@D),muang_mpc,$(TOP_RTL),$(TOP_MACROS),mpc_part)

# $(call mutant_target,name,level,expect,role)
# a caught mutant must fail with a difference whatever its recorded verdict
define mutant_target
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(MUTANT_PROOFS)/reference/$(2)/ref.v
	@rm -rf $(MUTANT_PROOFS)/$(1)
	@python3 $(MUTANT_TABLE) --name $(1) --rtl $(RTL_DIR) --out $(MUTANT_PROOFS)/$(1)/rtl > /dev/null
	$$(call mutant_proof,$(MUTANT_PROOFS)/$(1),$(MUTANT_PROOFS)/reference/$(2),$(MUTANT_DESIGN_$(2)),$$(call mutant_rtl_$(2),$(MUTANT_PROOFS)/$(1)/rtl),$(MUTANT_SDC_$(2)),$(MUTANT_MACROS_$(2)),$(MUTANT_BOXES_$(2)),$(MUTANT_CLOCKS_$(2)),$(MUTANT_SEVERAL_$(2)),$(MUTANT_RESETS_$(2)),$(if $(filter different,$(3))$(filter control,$(4)),--expect-difference))
endef

MUTANT_ROWS = $(shell python3 $(MUTANT_TABLE) --list all --long)
$(foreach row,$(MUTANT_ROWS),$(eval $(call mutant_target,$(word 1,$(subst :, ,$(row))),$(word 2,$(subst :, ,$(row))),$(word 3,$(subst :, ,$(row))),$(word 4,$(subst :, ,$(row))))))

# every proof with a recorded verdict: a survivor proved equal must pass, and
# a survivor shown to differ and every case must fail with a difference; the
# survivors left open are listed, not run, since none of them passes
.PHONY: mutant-proofs mutant-proofs-cases mutant-proofs-open
mutant-proofs:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(MUTANT_PROOF_JOBS) $(addprefix mutant-proof-,$(call mutant_names,equal) $(call mutant_names,different)); status=$$?; \
	echo "mutant proofs: $$( [ $$status -eq 0 ] && echo "every verdict as recorded" || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	echo "survivors proved equal: $(or $(call mutant_names,equal),none)"; \
	echo "survivors without a proof (make mutant-proofs-open): $(or $(call mutant_names,open --role survivor),none)"; \
	echo "caught mutants without an answer (make mutant-proofs-open): $(or $(call mutant_names,open --role control),none)"; \
	exit $$status

# the caught mutants alone, whose proofs must fail
mutant-proofs-cases:
	@$(MAKE) --no-print-directory -k -j $(MUTANT_PROOF_JOBS) $(addprefix mutant-proof-,$(call mutant_names,different --role control))

# proofs without an answer, survivors and cases: each runs to the budget or its
# verdict, and the target fails while any of them does not end as its role needs
mutant-proofs-open:
	@$(MAKE) --no-print-directory -k -j $(MUTANT_PROOF_JOBS) $(addprefix mutant-proof-,$(call mutant_names,open))
