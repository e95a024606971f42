# the timed runs' SDF against static timing on named paths

SDF_PATHS = $(CHECKS)/sdf_paths
SDF_PATHS_RUN ?= r8
# the record in runs/ is written with SDF_PATHS_TABLE=runs/sdf_paths.rst
SDF_PATHS_TABLE ?= $(SDF_PATHS)/sdf_paths.rst
SDF_PATHS_REPORTS = $(foreach corner,$(TIMED_CORNERS),$(foreach mode,$(CHECK_MODES),$(SDF_PATHS)/$(mode)_$(corner).txt))

.PHONY: check-sdf-paths check-sdf-paths-case
check-sdf-paths check-sdf-paths-case: override NUM_THREADS = $(CHECK_THREADS)

# $(call sdf_paths_session,mode,corner,report)
define sdf_paths_session
$(FLAT_ENV) CORNER=$(2) SIGNOFF_MODE=$(1) CHECK_REPORT=$(3) \
  CHECK_NETLIST=$(SDF_TOP_NETLIST) CHECK_SPEF=$(SDF_TOP_PARASITICS)/$(signoff_corner_$(2)).spef \
  PART_NETLIST=$(SDF_PART_NETLIST) PART_SPEF=$(SDF_PART_PARASITICS)/$(signoff_corner_$(2)).spef \
  $(PNR) checks/sdf_paths.tcl > $(3:.txt=.log) 2>&1; session=$$?; \
  grep -E '^(PASS|FAIL) ' $(3:.txt=.log) || { tail -n 5 $(3:.txt=.log); echo "FAIL sdf paths $(1) $(2): no result in $(3:.txt=.log)"; session=1; }; \
  [ $$session -eq 0 ]
endef

sdf_paths_compare = python3 checks/sdf_paths.py $(foreach lib,$(LIB_SLOW),--liberty $(lib)) $(foreach corner,$(TIMED_CORNERS),--sdf $(corner)=$(TIMED_SDF)/muang_mpc_$(corner).sdf)

check-sdf-paths: $(foreach corner,$(TIMED_CORNERS),$(TIMED_SDF)/muang_mpc_$(corner).sdf)
	@mkdir -p $(SDF_PATHS)
	@rm -f $(SDF_PATHS_REPORTS)
	@start=$$(date +%s); status=0; \
	$(foreach corner,$(TIMED_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  { $(call sdf_paths_session,$(mode),$(corner),$(SDF_PATHS)/$(mode)_$(corner).txt); } || status=1;)) \
	$(sdf_paths_compare) --steps $(SDF_PATHS)/steps.txt --table $(SDF_PATHS_TABLE) --run "$(SDF_PATHS_RUN)" \
	  --commit "$$(git rev-parse --short HEAD)" --folder $(SDF_PATHS) $(SDF_PATHS_REPORTS) > $(SDF_PATHS)/compare.log; \
	  compared=$$?; cat $(SDF_PATHS)/compare.log; [ $$compared -eq 0 ] || status=1; \
	echo "check-sdf-paths: $$(( $$(date +%s) - start )) s, table in $(SDF_PATHS_TABLE)"; exit $$status

# bad case: the slow SDF with the largest cell delay of the partition's scan
# output path scaled, which must fail that path and no other
SDF_PATHS_CASE = $(CASE_OUT)/sdf_path_scaled
SDF_PATHS_CASE_PATH = lockup latch to scan_out

check-sdf-paths-case: $(TIMED_SDF)/muang_mpc_slow.sdf
	@mkdir -p $(SDF_PATHS_CASE)
	@$(call sdf_paths_session,shift,slow,$(SDF_PATHS_CASE)/shift_slow.txt)
	@python3 $(CASES)/sdf_path_scaled/scale_delay.py --report $(SDF_PATHS_CASE)/shift_slow.txt --path "$(SDF_PATHS_CASE_PATH)" \
	  --factor 1.02 $(TIMED_SDF)/muang_mpc_slow.sdf $(SDF_PATHS_CASE)/muang_mpc_slow.sdf
	@if python3 checks/sdf_paths.py $(foreach lib,$(LIB_SLOW),--liberty $(lib)) --sdf slow=$(SDF_PATHS_CASE)/muang_mpc_slow.sdf --steps $(SDF_PATHS_CASE)/steps.txt \
	  $(SDF_PATHS_CASE)/shift_slow.txt > $(SDF_PATHS_CASE).log; then \
	  echo "sdf_path_scaled: the comparison passed a scaled delay"; exit 1; \
	fi
	@[ "$$(grep -c '^FAIL sdf path ' $(SDF_PATHS_CASE).log)" -eq 1 ] || \
	  { grep '^FAIL' $(SDF_PATHS_CASE).log; echo "sdf_path_scaled: not exactly one path failed"; exit 1; }
	$(call expect_failure,sdf_path_scaled,$(SDF_PATHS_CASE).log,^FAIL sdf path $(SDF_PATHS_CASE_PATH) shift slow: .* to scan_out\[0\]: .*SDF sum)
