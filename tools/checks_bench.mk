# BENCH AT 680 PS
# The sign-off command runs the bench at the designs' clock period. The runs that cover the registers, the
# interrupt and the resets run again here at 680 ps, the period of the 1.47 GHz part, so that the register
# crossing is also seen at that part's clock ratio.
BENCH_680_DIR := $(BUILD)/bench_680
BENCH_680_PERIOD := 0.68
BENCH_680_RUNS := "+test=regs" "+test=regs +reg_period_ns=2" "+test=tlast" "+test=energy" "+test=seqcommit" \
	"+test=backpressure +seed=2" "+test=reset_main" "+test=reset_reg" "+test=reset_both"

.PHONY: bench-680 bench-680-bad

bench-680:
	tools/bench_period.sh $(BENCH_680_DIR) $(BENCH_680_PERIOD) tests/cases $(BENCH_680_RUNS)

# FAILING INPUT
# A copy of the cases in which the second expected beat of case traffic has its last digit changed. The regs
# run on that copy must fail on exactly that beat.
BENCH_680_BAD_DIR := $(BUILD)/bench_680_bad
BENCH_680_BAD_REASON := BENCH FAIL regs: result beat 1 (window 0, beat 1 of it) differs from expect.hex of case traffic

bench-680-bad:
	rm -rf $(BENCH_680_BAD_DIR)
	mkdir -p $(BENCH_680_BAD_DIR)
	cp -R tests/cases $(BENCH_680_BAD_DIR)/cases
	awk 'NR == 2 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } \
	  { print }' tests/cases/traffic/expect.hex > $(BENCH_680_BAD_DIR)/cases/traffic/expect.hex
	@if cmp -s tests/cases/traffic/expect.hex $(BENCH_680_BAD_DIR)/cases/traffic/expect.hex; then \
	  echo "bench-680-bad: FAIL, the copy of the cases was not changed"; exit 1; fi
	@tools/bench_period.sh $(BENCH_680_BAD_DIR)/run $(BENCH_680_PERIOD) $(BENCH_680_BAD_DIR)/cases "+test=regs" \
	  > $(BENCH_680_BAD_DIR)/check.log 2>&1; status=$$?; cat $(BENCH_680_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "bench-680-bad: FAIL, expected exit 1, got $$status"; exit 1; fi; \
	if ! grep -q '^FAIL  +test=regs .*$(BENCH_680_BAD_REASON)' $(BENCH_680_BAD_DIR)/check.log; then \
	  echo "bench-680-bad: FAIL, the regs run did not fail on the changed beat"; exit 1; fi; \
	echo "bench-680-bad: PASS, the changed beat fails the regs run"

# SKID BENCH
# The skid case at the top's ports (tb/rach_skid_tb.sv): with the descriptors held back and streams that never
# stall, beats 1 and 2 of a window that ends early on beat 1 or 2 wait in the main and skid registers of each
# stream slice. Its planted fault is the slice without the load of tlast from its skid register into its main
# register, which every run of the block bench passes; the skid bench must fail on it at a result beat.
# The fault is the patch that the top's [[fault]] entry plants for the sign-off command's faults group.
BENCH_SKID_DIR := $(BUILD)/bench_skid
BENCH_SKID_FAULT := tests/cases/faults/slice_skid_tlast.patch

.PHONY: bench-skid bench-skid-bad

bench-skid:
	tools/bench_skid.sh $(BENCH_SKID_DIR)/run rtl

bench-skid-bad:
	rm -rf $(BENCH_SKID_DIR)/bad_rtl
	mkdir -p $(BENCH_SKID_DIR)/bad_rtl
	cp rtl/*.sv $(BENCH_SKID_DIR)/bad_rtl/
	patch -s -o - rtl/rach_stream_slice.sv $(BENCH_SKID_FAULT) > $(BENCH_SKID_DIR)/bad_rtl/rach_stream_slice.sv
	@changed=$$(diff rtl/rach_stream_slice.sv $(BENCH_SKID_DIR)/bad_rtl/rach_stream_slice.sv | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "bench-skid-bad: FAIL, $$changed lines changed in the slice, expected 1"; \
	  exit 1; fi
	@tools/bench_skid.sh $(BENCH_SKID_DIR)/bad $(BENCH_SKID_DIR)/bad_rtl > $(BENCH_SKID_DIR)/bad.log 2>&1; \
	status=$$?; cat $(BENCH_SKID_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "bench-skid-bad: FAIL, expected exit 1, got $$status"; exit 1; fi; \
	if ! grep -q '^SKID FAIL: result beat' $(BENCH_SKID_DIR)/bad.log; then \
	  echo "bench-skid-bad: FAIL, the skid bench did not fail on a result beat"; exit 1; fi; \
	echo "bench-skid-bad: PASS, the slice without its skid tlast load fails the skid bench"
