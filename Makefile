# ----------------------------------------------------------------------------
# Makefile  Flow, check and sign-off targets of Junco-DRW
# ----------------------------------------------------------------------------

include tools/tools.mk
include $(filter-out mk/handoff.mk,$(sort $(wildcard mk/*.mk))) mk/handoff.mk
