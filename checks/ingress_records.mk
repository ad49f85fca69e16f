# Part records of the ingress, proven on the ingress alone, included by the Makefile after
# checks/checks.mk

CHECK_INGRESS_RTL     ?= rtl/tx_ifft_pkg.sv rtl/skid_buffer.sv rtl/crs_mask.sv rtl/ingress.sv
CHECK_INGRESS_CHECKER ?= checks/ingress_records.sv
CHECK_INGRESS_FILES    = $(CHECK_INGRESS_RTL) $(CHECK_INGRESS_CHECKER) checks/ingress_records_bind.sv
CHECK_INGRESS_DEPTH   ?= 16
CHECK_INGRESS_TIMEOUT ?= 600
CHECK_INGRESS_DIR     ?= $(CHECKS_DIR)/ingress_records

.PHONY: check-ingress-records selftest-ingress-records
checks: check-ingress-records
checks-selftest: selftest-ingress-records

check-ingress-records: $(CHECK_INGRESS_FILES)
	@mkdir -p $(CHECK_INGRESS_DIR)
	@start=$$(date +%s); \
	$(PROVE_INDUCTION) $(CHECK_INGRESS_DIR) ingress $(CHECK_INGRESS_DEPTH) $(CHECK_INGRESS_TIMEOUT) $^ > /dev/null; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	read -r verdict first second third < $(CHECK_INGRESS_DIR)/result.txt || verdict=none; \
	case "$$status $$verdict" in \
	  "0 proven") \
	    echo "INGRESS RECORDS PASS: no granted LTE record closes its group, k-induction at depth $$first in $$seconds s";; \
	  *" counterexample") \
	    echo "INGRESS RECORDS FAIL: counterexample to $$first at step $$second ($$third)"; exit 1;; \
	  *" undecided") \
	    echo "INGRESS RECORDS FAIL: undecided, the induction does not close at depth $$first"; exit 1;; \
	  *" timeout") \
	    echo "INGRESS RECORDS FAIL: no verdict within $$first s"; exit 1;; \
	  *) \
	    echo "INGRESS RECORDS FAIL: no verdict: $$(cat $(CHECK_INGRESS_DIR)/result.txt 2>/dev/null)"; exit 1;; \
	esac

# A granted record that always closes its group, a 15 kHz group that ends at its LTE part,
# and the property without the invariants that make it inductive
INGRESS_SELFTEST_DIR := $(SELFTEST_DIR)/ingress_records

selftest-ingress-records: $(CHECK_INGRESS_FILES)
	@mkdir -p $(INGRESS_SELFTEST_DIR)
	sed "s/record_next.group_last = part_last;/record_next.group_last = 1'b1;/" \
	  rtl/ingress.sv > $(INGRESS_SELFTEST_DIR)/record_end.sv
	sed 's/(part_numerology ? PART_NR2 : PART_NR1)/(part_numerology ? PART_NR2 : PART_LTE)/' \
	  rtl/ingress.sv > $(INGRESS_SELFTEST_DIR)/lte_end.sv
	awk '/invariant_[a-z]*: assert/ { skip = 1 } skip { if (/;$$/) skip = 0; next } { print }' \
	  $(CHECK_INGRESS_CHECKER) > $(INGRESS_SELFTEST_DIR)/no_invariants.sv
	@for file in record_end.sv lte_end.sv; do \
	  ! cmp -s rtl/ingress.sv $(INGRESS_SELFTEST_DIR)/$$file || { echo "$$file: no line changed"; exit 1; }; done
	@! grep -q invariant_ $(INGRESS_SELFTEST_DIR)/no_invariants.sv || { echo "no_invariants.sv: an invariant is left"; exit 1; }
	$(call expect_check_failure,check-ingress-records,ingress_record_end,INGRESS RECORDS FAIL: counterexample to lte_record_not_last,CHECK_INGRESS_RTL="$(subst rtl/ingress.sv,$(INGRESS_SELFTEST_DIR)/record_end.sv,$(CHECK_INGRESS_RTL))" CHECK_INGRESS_DIR=$(INGRESS_SELFTEST_DIR)/record_end)
	$(call expect_check_failure,check-ingress-records,ingress_lte_end,INGRESS RECORDS FAIL: counterexample to invariant_load,CHECK_INGRESS_RTL="$(subst rtl/ingress.sv,$(INGRESS_SELFTEST_DIR)/lte_end.sv,$(CHECK_INGRESS_RTL))" CHECK_INGRESS_DIR=$(INGRESS_SELFTEST_DIR)/lte_end)
	$(call expect_check_failure,check-ingress-records,ingress_no_invariants,INGRESS RECORDS FAIL: undecided,CHECK_INGRESS_CHECKER=$(INGRESS_SELFTEST_DIR)/no_invariants.sv CHECK_INGRESS_DIR=$(INGRESS_SELFTEST_DIR)/no_invariants)
