# Settings shared by the Makefile and the final-database targets in flow/final.mk

DESIGN           := fosston_vcs
BUILD_DIR        ?= build/$(DESIGN)
THREADS          ?= 8

export FLOW_HOME
export BUILD_DIR THREADS

OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAMPS   := $(BUILD_DIR)/stamps

# Content stamps: each holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on a change of content, never of date.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
