# Arbiter clock tree, routing and views

include $(PROJECT_ROOT)/flow/xbar_arbiter/config.mk
include $(PROJECT_ROOT)/flow/common/closing.mk
