# Pauses while the front end presents samples with jitter and never stops
#
# PAUSE_JITTER_RTL_DIR names the RTL under test and PAUSE_JITTER_OLD_RTL_DIR the RTL in which a
# block_done does not wait for the last group, on which the bench must fail. Each TAPS has its
# own build, and each seed gives one run of ten pauses.
PAUSE_JITTER_RTL_DIR := build/rtl-v12
PAUSE_JITTER_OLD_RTL_DIR := build/rtl-v20
PAUSE_JITTER_DIR := build/extra-pause-jitter
PAUSE_JITTER_TB := $(EXTRA_COMMON_TB) tests/extra/fmd_pause_jitter_tb.sv
PAUSE_JITTER_TAPS := 4 8
# Seeds 4, 6, 11, 12 and 13 each end a block early enough to fail on the RTL before the mend;
# the others give the usual spread.
PAUSE_JITTER_SEEDS := 1 2 3 4 6 11 12 13

# The old RTL copies a block in the ten cycles after its block_done and then starts the group, so
# the next group starts while the last one runs when a block ends 12 or more cycles before the
# end of that group. Some run on the mended RTL must reach that.
PAUSE_JITTER_EARLY_MIN := 12

# Register writes for one TAPS: the model's prototype and the workload case's station table,
# with no gain write. At TAPS = 4 the coefficients must be the case's.
define PAUSE_JITTER_REGS_PROGRAM
import sys
sys.path.insert(0, "model")
from fmd_model import channelizer

taps, out = int(sys.argv[1]), sys.argv[2]
case = [line.strip() for line in open("tests/cases/workload_256.regs.hex") if not line.startswith("//")]
coefficients = [f"{0x100 + n:03X}{int(h) & 0xFFFF:08X}" for n, h in enumerate(channelizer.prototype(taps))]
table = [line for line in case if int(line[:3], 16) < 0x100]
if len(table) != 48 or any(not 0x040 <= int(line[:3], 16) < 0x070 for line in table):
    sys.exit("the workload case writes more than the station table and the coefficients")
if taps == 4 and coefficients != [line for line in case if int(line[:3], 16) >= 0x100]:
    sys.exit("the model's prototype at TAPS = 4 differs from the workload case's coefficients")
with open(out, "w") as handle:
    handle.write(f"// workload station table and the prototype for TAPS = {taps}\n")
    handle.write("\n".join(coefficients + table) + "\n")
endef

# Words of one run against the model's for the samples taken. Prints the count or the first
# mismatch, and fails on any difference or when a file cannot be read.
define PAUSE_JITTER_CHECK_PROGRAM
import os, sys
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
sys.path.insert(0, "model")
from fmd_model import top

taps = int(sys.argv[1])

def read(path, digits):
    try:
        lines = open(path).read().split("\n")
    except OSError:
        sys.exit(f"no file {path}")
    values = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != digits:
            sys.exit(f"{path}: bad line {line!r}")
        values.append(int(line, 16))
    return values

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value

writes = sorted((value >> 32, value & 0xFFFFFFFF) for value in read(sys.argv[2], 11))
coefficients = [signed(data & 0xFFFF, 16) for address, data in writes if address >= 0x100]
table = [(data & 0x3F, data >> 8 & 1, data >> 9 & 1) for address, data in writes if address < 0x100]
taken = read(sys.argv[3], 7)
words = read(sys.argv[4], 10)
frames = len(taken) // 32
expected = []
if frames > 0:
    expected = top.run([signed(x >> 14, 14) for x in taken], [signed(x & 0x3FFF, 14) for x in taken], table, taps,
                       coef_half=coefficients)["words"]

# frame of each word: a frame starts where the group changes or the station does not rise
frame_of, frame, group, station = [], -1, -1, 64
for word in expected:
    if word >> 38 == 0:
        if (word >> 32 & 0x3F) // 6 != group or (word >> 32 & 0x3F) <= station:
            frame += 1
            while frame % 8 != (word >> 32 & 0x3F) // 6:
                frame += 1
        station = word >> 32 & 0x3F
        group = station // 6
    frame_of.append(frame)

for index, (word, expect) in enumerate(zip(words, expected)):
    if word != expect:
        print(f"first mismatch: word {index} (frame {frame_of[index]}) is 0x{word:010x}, expected 0x{expect:010x}")
        sys.exit(1)
if len(words) < len(expected):
    print(f"first mismatch: word {len(words)} missing, the model gives {len(expected)} words from {frames} frames")
    sys.exit(1)
if len(words) > len(expected):
    print(f"first mismatch: word {len(expected)} is 0x{words[len(expected)]:010x}, past the model's {len(expected)} words from {frames} frames")
    sys.exit(1)
print(f"{len(words)} words as the model's from {frames} frames")
endef

# bench and register writes of each TAPS in a folder
pause_jitter_inputs = $(foreach taps,$(PAUSE_JITTER_TAPS),$(1)/taps$(taps)/obj/fmd_pause_jitter_tb $(1)/taps$(taps)/workload.regs.hex)

# pause_jitter_build DIR RTL_DIR TAPS
define pause_jitter_build
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(2)/fmd.sv || { echo "no fmd.sv in $(2)"; exit 1; }
	rm -rf $(1)/taps$(3)/obj && mkdir -p $(1)/taps$(3)
	$(EXTRA_BUILD) --top-module fmd_pause_jitter_tb -GTAPS=$(3) --Mdir $(1)/taps$(3)/obj -o fmd_pause_jitter_tb \
	  $(call pause_run_rtl,$(2)) $(EXTRA_MODELS) $(EXTRA_PINS) $(PAUSE_JITTER_TB) > $(1)/taps$(3)/build.log 2>&1 \
	  || { grep -E '^%Error' $(1)/taps$(3)/build.log | head -n 20; exit 1; }
endef

$(PAUSE_JITTER_DIR)/taps%/obj/fmd_pause_jitter_tb: $(PAUSE_JITTER_RTL_DIR)/patched $(PAUSE_JITTER_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	$(call pause_jitter_build,$(PAUSE_JITTER_DIR),$(PAUSE_JITTER_RTL_DIR),$*)

$(PAUSE_JITTER_DIR)-old/taps%/obj/fmd_pause_jitter_tb: $(PAUSE_JITTER_OLD_RTL_DIR)/patched $(PAUSE_JITTER_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	$(call pause_jitter_build,$(PAUSE_JITTER_DIR)-old,$(PAUSE_JITTER_OLD_RTL_DIR),$*)

PAUSE_JITTER_REGS = mkdir -p $(@D) && python3 -c "$$PAUSE_JITTER_REGS_PY" $* $@

$(PAUSE_JITTER_DIR)/taps%/workload.regs.hex $(PAUSE_JITTER_DIR)-old/taps%/workload.regs.hex: \
  export PAUSE_JITTER_REGS_PY := $(PAUSE_JITTER_REGS_PROGRAM)

$(PAUSE_JITTER_DIR)/taps%/workload.regs.hex: tests/cases/workload_256.regs.hex model/fmd_model/channelizer.py
	$(PAUSE_JITTER_REGS)

$(PAUSE_JITTER_DIR)-old/taps%/workload.regs.hex: tests/cases/workload_256.regs.hex model/fmd_model/channelizer.py
	$(PAUSE_JITTER_REGS)

# One run, with dir, taps, seed and args set, and bench, stem and period where they differ from
# bench-pause-jitter, seed<seed> and EXTRA_PERIOD_NS. It passes as with EXTRA_RUN and when every
# word is the model's, and prints one verdict line. The shell variable result is left at pass,
# assertion (the discriminator's), binbuf (the bin buffer's), words or other, and early at the
# most cycles that a block ended before the end of the last group.
PAUSE_JITTER_RUN = name="$${bench:-bench-pause-jitter} TAPS $$taps $${stem:-seed $$seed}"; \
  run=$$dir/taps$$taps/$${stem:-seed$$seed}; log=$$run.log; \
  rm -f $$run.taken.hex $$run.words.hex; start=$$(date +%s.%N); \
  $$dir/taps$$taps/obj/fmd_pause_jitter_tb +seed=$$seed +regs=$$dir/taps$$taps/workload.regs.hex +dump=$$run $$args \
    +period_ns=$${period:-$(EXTRA_PERIOD_NS)} > $$log 2>&1; status=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  compare=$$(python3 -c "$$PAUSE_JITTER_CHECK_PY" $$taps $$dir/taps$$taps/workload.regs.hex $$run.taken.hex \
    $$run.words.hex 2>&1); compared=$$?; compare=$$(echo "$$compare" | tail -n 1); \
  early=$$(sed -n 's/.*, at most \([0-9]*\) cycles before its end$$/\1/p' $$log); early=$${early:-0}; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^SRAM PINS' | tail -n 1)" = "BENCH PASS" ] \
    && grep -q '^SRAM PINS PASS' $$log && [ $$compared -eq 0 ] \
    && ! grep -qE 'BENCH FAIL|SRAM PINS FAIL|%Error|Assertion failed|\$$error' $$log; then \
    result=pass; \
    echo "$$name: PASS ($$seconds s; $$compare; $$(sed -n 's/.* frames, \(.*\) dropped in .*/\1 dropped/p' $$log), a block ended up to $$early cycles before the end of a group)"; \
  else \
    if grep -qE 'fmd_disc.sv:[0-9]+: Assertion failed' $$log; then result=assertion; \
    elif grep -qE 'fmd_binbuf.sv:[0-9]+: Assertion failed' $$log; then result=binbuf; \
    elif echo "$$compare" | grep -q '^first mismatch'; then result=words; else result=other; fi; \
    first=$$(grep -m 1 -E 'BENCH FAIL|SRAM PINS FAIL|%Error|Assertion' $$log | sed 's/ in fmd_pause_jitter_tb\..*//'); \
    echo "$$name: FAIL ($$seconds s; $${first:-no failure in the log}; $$compare; log in $$log)"; \
  fi

.PHONY: bench-pause-jitter bench-pause-jitter-test

bench-pause-jitter: export PAUSE_JITTER_CHECK_PY := $(PAUSE_JITTER_CHECK_PROGRAM)
bench-pause-jitter: rtl-v12 $(call pause_jitter_inputs,$(PAUSE_JITTER_DIR))
	@dir=$(PAUSE_JITTER_DIR); args=; runs=0; failed=0; most=0; \
	for taps in $(PAUSE_JITTER_TAPS); do for seed in $(PAUSE_JITTER_SEEDS); do \
	  $(PAUSE_JITTER_RUN); runs=$$((runs + 1)); [ $$result = pass ] || failed=$$((failed + 1)); \
	  [ $$early -gt $$most ] && most=$$early; \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "bench-pause-jitter: FAIL, $$failed of $$runs runs"; exit 1; fi; \
	if [ $$most -lt $(PAUSE_JITTER_EARLY_MIN) ]; then \
	  echo "bench-pause-jitter: FAIL, no block ended $(PAUSE_JITTER_EARLY_MIN) or more cycles before the end of a group (at most $$most)"; exit 1; fi; \
	echo "bench-pause-jitter: PASS, $$runs runs (a block ended up to $$most cycles before the end of a group)"

# The runs go on past the first assertion, so that the words show the order breaking. The test
# passes only when some run fails on the discriminator's assertion or on its words and no run
# fails for another reason.
bench-pause-jitter-test: export PAUSE_JITTER_CHECK_PY := $(PAUSE_JITTER_CHECK_PROGRAM)
bench-pause-jitter-test: rtl-v20 $(call pause_jitter_inputs,$(PAUSE_JITTER_DIR)-old)
	@dir=$(PAUSE_JITTER_DIR)-old; args=+verilator+error+limit+1000; runs=0; right=0; other=0; \
	for taps in $(PAUSE_JITTER_TAPS); do for seed in $(PAUSE_JITTER_SEEDS); do \
	  $(PAUSE_JITTER_RUN); runs=$$((runs + 1)); \
	  case $$result in assertion|words) right=$$((right + 1)) ;; other) other=$$((other + 1)) ;; esac; \
	done; done; \
	if [ $$other -gt 0 ]; then \
	  echo "bench-pause-jitter-test: FAIL, $$other runs failed for another reason on $(PAUSE_JITTER_OLD_RTL_DIR)"; exit 1; fi; \
	if [ $$right -eq 0 ]; then \
	  echo "bench-pause-jitter-test: FAIL, every run passed on $(PAUSE_JITTER_OLD_RTL_DIR)"; exit 1; fi; \
	echo "bench-pause-jitter-test: PASS, $$right of $$runs runs fail on $(PAUSE_JITTER_OLD_RTL_DIR) with the discriminator's assertion or wrong words, as they must"

# Front-end rate bound on the release RTL (doc/interface.rst, Front-end interface), with the same
# bench and no pause: at TAPS 4 and 8, 13.312 MS/s spread evenly with clk_core at 7.3 ns (4% above
# 12.8 MS/s), one sample in exactly every fourth clk_fe cycle with clk_core at 7.592 ns (4% slow),
# and one in a random cycle of every four with clk_core at 7.41 ns (1.5% slow). Every word must be
# the model's. RATE_BOUND_OLD_RTL_DIR holds the RTL in which a block that ends while the last
# group runs waits for the whole group, on which every run must fail.
RATE_BOUND_RTL_DIR := $(PAUSE_JITTER_RTL_DIR)
RATE_BOUND_OLD_RTL_DIR := build/rtl-v21
RATE_BOUND_OLD_DIR := build/extra-rate-bound-old
# frames of each run: the workload case has 256
RATE_BOUND_FRAMES := 220
# stem:clk_core period in ns:arguments (a comma stands for a space)
RATE_BOUND_RUNS := even:7.3:+pauses=0,+source=even,+rate_ksps=13312,+frames=$(RATE_BOUND_FRAMES) \
  fourth:7.592:+pauses=0,+source=fourth,+frames=$(RATE_BOUND_FRAMES) \
  window:7.41:+pauses=0,+source=window,+frames=$(RATE_BOUND_FRAMES)

$(RATE_BOUND_OLD_DIR)/taps%/obj/fmd_pause_jitter_tb: $(RATE_BOUND_OLD_RTL_DIR)/patched $(PAUSE_JITTER_TB) $(EXTRA_MODELS) $(EXTRA_PINS)
	$(call pause_jitter_build,$(RATE_BOUND_OLD_DIR),$(RATE_BOUND_OLD_RTL_DIR),$*)

$(RATE_BOUND_OLD_DIR)/taps%/workload.regs.hex: export PAUSE_JITTER_REGS_PY := $(PAUSE_JITTER_REGS_PROGRAM)
$(RATE_BOUND_OLD_DIR)/taps%/workload.regs.hex: tests/cases/workload_256.regs.hex model/fmd_model/channelizer.py
	$(PAUSE_JITTER_REGS)

# the shell loop over the runs, which sets stem, period and args for each
RATE_BOUND_LOOP = for taps in $(PAUSE_JITTER_TAPS); do for case in $(RATE_BOUND_RUNS); do \
  stem=rate-$${case%%:*}; rest=$${case\#*:}; period=$${rest%%:*}; args=$$(echo "$${rest\#*:}" | tr , ' '); seed=1; \
  bench=$$target

.PHONY: bench-rate-bound bench-rate-bound-test

bench-rate-bound: export PAUSE_JITTER_CHECK_PY := $(PAUSE_JITTER_CHECK_PROGRAM)
bench-rate-bound: rtl-v12 $(call pause_jitter_inputs,$(PAUSE_JITTER_DIR))
	@dir=$(PAUSE_JITTER_DIR); target=$@; runs=0; failed=0; \
	$(RATE_BOUND_LOOP); $(PAUSE_JITTER_RUN); runs=$$((runs + 1)); [ $$result = pass ] || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "bench-rate-bound: FAIL, $$failed of $$runs runs"; exit 1; fi; \
	echo "bench-rate-bound: PASS, $$runs runs at the front-end rate bound"

# Each run must fail on a group assertion (the discriminator's or the bin buffer's) or on its
# words, and none for another reason.
bench-rate-bound-test: export PAUSE_JITTER_CHECK_PY := $(PAUSE_JITTER_CHECK_PROGRAM)
bench-rate-bound-test: rtl-v21 $(call pause_jitter_inputs,$(RATE_BOUND_OLD_DIR))
	@dir=$(RATE_BOUND_OLD_DIR); target=$@; runs=0; right=0; \
	$(RATE_BOUND_LOOP); $(PAUSE_JITTER_RUN); runs=$$((runs + 1)); \
	case $$result in assertion|binbuf|words) right=$$((right + 1)) ;; esac; \
	done; done; \
	if [ $$right -ne $$runs ]; then \
	  echo "bench-rate-bound-test: FAIL, $$((runs - right)) of $$runs runs did not fail on a group assertion or the words on $(RATE_BOUND_OLD_RTL_DIR)"; exit 1; fi; \
	echo "bench-rate-bound-test: PASS, all $$runs runs fail on $(RATE_BOUND_OLD_RTL_DIR) with a group assertion or wrong words, as they must"
