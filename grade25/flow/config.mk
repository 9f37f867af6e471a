# Release 2.5 keeps release 2.2's layout and flow settings; its fix is a metal-only ECO on
# release 2.2's final database.
include $(dir $(DESIGN_CONFIG))../../grade22/flow/config.mk
