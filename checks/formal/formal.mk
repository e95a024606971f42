SBY ?= sby
FORMAL = $(BUILD)/formal
FORMAL_PROOFS = skid_pop

# $(call formal_status,proof,task): the verdict of one proof, ERROR if it left none
formal_status = $$(cut -d ' ' -f 1 $(FORMAL)/$(1)_$(2)/status 2> /dev/null || echo ERROR)

.PHONY: formal-mutants formal-mutants-case
formal-mutants:
	@mkdir -p $(FORMAL)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  start=$$(date +%s); \
	  $(SBY) -f -d $(FORMAL)/$${proof}_proof checks/formal/$$proof.sby proof > $(FORMAL)/$$proof.log 2>&1; \
	  status=$(call formal_status,$${proof},proof); \
	  echo "$$proof: $$status in $$(( $$(date +%s) - start )) s"; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# the case must fail
formal-mutants-case:
	@mkdir -p $(FORMAL)
	@$(SBY) -f -d $(FORMAL)/skid_pop_case checks/formal/skid_pop.sby case > $(FORMAL)/skid_pop_case.log 2>&1; \
	status=$(call formal_status,skid_pop,case); \
	if [ "$$status" = FAIL ]; then \
	  grep 'failed assertion' $(FORMAL)/skid_pop_case.log; echo "skid_pop case: failed as expected"; \
	else \
	  echo "skid_pop case: $$status, where a counterexample was expected"; exit 1; \
	fi
