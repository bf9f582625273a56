BUILD ?= build
THREADS ?= 4

include mk/content.mk
include mk/bench_kills.mk
-include tools/tools.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/loop.mk
-include tools/damaged.mk
-include flow/part.mk
-include flow/plane.mk
-include tools/scan.mk
-include flow/eco.mk
-include flow/fold.mk
-include flow/checks.mk
-include flow/merged.mk
-include flow/xtalk.mk
-include flow/glitch.mk
-include flow/margins.mk
-include flow/proofs.mk
-include flow/doc.mk

.PHONY: all
all: bench handoff
-include flow/ci.mk
