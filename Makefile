# Markab-DESP build
# Results go to build/, which is a link to a cache folder on a work machine
# and an empty folder on a clean checkout.

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
LANES     ?= 5
THREADS   ?= 8

.PHONY: all model cases unit test early flow signoff clean

all: flow

# Tool commands and the flow's own targets
include tools/tools.mk
include flow/flow.mk
