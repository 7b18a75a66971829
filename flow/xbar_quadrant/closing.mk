# Quadrant clock tree, routing and views

include $(PROJECT_ROOT)/flow/xbar_quadrant/config.mk
include $(PROJECT_ROOT)/flow/common/closing.mk
