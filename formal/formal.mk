# Formal check of the ring node's handshake

SBY ?= sby
FORMAL_DIR := $(BUILD)/formal
FORMAL_SBY := formal/voq_ring_node_handshake.sby
FORMAL_NODE := rtl/voq_ring_node.sv

# Mutants of the top's mutant run that its testbench cannot catch
FORMAL_MUTANTS := 104 107
FORMAL_MUTANT_104 := -e "s/if (sample && !reg_write)/if (!(sample \&\& !reg_write))/"
FORMAL_MUTANT_107 := -e "s/sample    <= 1'b0;/sample    <= 1'b1;/" -e "s/sample    <= reg_valid;/sample    <= 1'b1;/"

# Property status of one run folder, as "PASS" or "FAIL <failed properties>"
formal_result = read status rc seconds < $(1)/status 2>/dev/null || status=ERROR; \
  failed=$$(grep -o 'failed assertion [^ ]*' $(1)/logfile.txt 2>/dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
  echo "$$status $$failed" | sed 's/ *$$//'

.PHONY: formal formal-mutants

# The proofs and the reach check share two solvers.
formal:
	@mkdir -p $(FORMAL_DIR)
	@rm -rf $(FORMAL_DIR)/handshake_prove $(FORMAL_DIR)/handshake_drift $(FORMAL_DIR)/handshake_cover
	@start=$$SECONDS; \
	$(SBY) -f -j 2 --prefix $(FORMAL_DIR)/handshake $(FORMAL_SBY) prove drift cover > $(FORMAL_DIR)/handshake.log 2>&1; \
	status=0; \
	for task in prove drift; do \
	  result=$$($(call formal_result,$(FORMAL_DIR)/handshake_$$task)); \
	  depth=$$(sed -n "s/^$$task: depth //p" $(FORMAL_SBY)); \
	  case $$task in prove) ratio="ring_clk at 5:1" ;; drift) ratio="ring_clk drifting from 4:1 to 6:1" ;; esac; \
	  if [ "$$result" = PASS ]; then \
	    echo "formal: PASS  handshake rules, $$ratio, proved by k-induction (unbounded, induction depth $$depth steps)"; \
	  else \
	    echo "formal: $$result  handshake rules, $$ratio, see $(FORMAL_DIR)/handshake_$$task/logfile.txt"; status=1; \
	  fi; \
	done; \
	result=$$($(call formal_result,$(FORMAL_DIR)/handshake_cover)); \
	reach=$$(grep -o 'reached cover statement [^ ]* at [^ ]* step [0-9]*' $(FORMAL_DIR)/handshake_cover/logfile.txt | \
	  sed 's/reached cover statement .*\.\([^ .]*\) at .* step /\1 at step /' | paste -sd, | sed 's/,/, /g'); \
	echo "formal: $$result  reach, bounded to $$(sed -n 's/^cover: depth //p' $(FORMAL_SBY)) steps ($$reach)"; \
	[ "$$result" = PASS ] || status=1; \
	echo "formal: $$((SECONDS - start)) s, log $(FORMAL_DIR)/handshake.log"; \
	exit $$status

# Each mutant is a sed edit of a copy of the node and must fail the bounded check.
formal-mutants: $(addprefix formal-mutant-,$(FORMAL_MUTANTS))
	@status=0; \
	for mutant in $(FORMAL_MUTANTS); do \
	  result=$$(cat $(FORMAL_DIR)/mutant_$$mutant/result 2>/dev/null || echo ERROR); \
	  echo "formal-mutants: mutant $$mutant $$result"; \
	  case "$$result" in FAIL*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

formal-mutant-%:
	@mkdir -p $(FORMAL_DIR)/mutant_$*
	@rm -rf $(FORMAL_DIR)/mutant_$*/bmc $(FORMAL_DIR)/mutant_$*/result
	sed $(FORMAL_MUTANT_$*) $(FORMAL_NODE) > $(FORMAL_DIR)/mutant_$*/voq_ring_node.sv
	@! cmp -s $(FORMAL_NODE) $(FORMAL_DIR)/mutant_$*/voq_ring_node.sv || { echo "mutant $*: the edit did not apply" > $(FORMAL_DIR)/mutant_$*/result; false; }
	@diff $(FORMAL_NODE) $(FORMAL_DIR)/mutant_$*/voq_ring_node.sv > $(FORMAL_DIR)/mutant_$*/edit.diff || true
	sed 's|^$(FORMAL_NODE)$$|$(FORMAL_DIR)/mutant_$*/voq_ring_node.sv|' $(FORMAL_SBY) > $(FORMAL_DIR)/mutant_$*/handshake.sby
	@grep -q '^$(FORMAL_DIR)/mutant_$*/voq_ring_node.sv$$' $(FORMAL_DIR)/mutant_$*/handshake.sby
	@start=$$SECONDS; \
	$(SBY) -f -d $(FORMAL_DIR)/mutant_$*/bmc $(FORMAL_DIR)/mutant_$*/handshake.sby bmc > $(FORMAL_DIR)/mutant_$*/bmc.log 2>&1; \
	result=$$($(call formal_result,$(FORMAL_DIR)/mutant_$*/bmc)); \
	depth=$$(sed -n 's/^bmc: depth //p' $(FORMAL_SBY)); \
	step=$$(grep -o 'failed assertion .* step [0-9]*' $(FORMAL_DIR)/mutant_$*/bmc/logfile.txt | sed 's/.* step //' | head -1); \
	case "$$result" in \
	  FAIL*) echo "$$result at step $$step ($$((SECONDS - start)) s)" ;; \
	  PASS) echo "PASS, bounded to $$depth steps, the mutant survives ($$((SECONDS - start)) s)" ;; \
	  *) echo "$$result, see $(FORMAL_DIR)/mutant_$*/bmc.log" ;; \
	esac > $(FORMAL_DIR)/mutant_$*/result; \
	cat $(FORMAL_DIR)/mutant_$*/result
