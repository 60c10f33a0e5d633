# ============================================================================
# Makefile  Bayberry-SLC build, checks and sign-off
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4

export BUILD THREADS

.PHONY: all help
all: place

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include mk/*.mk
