include tools/flow.mk
