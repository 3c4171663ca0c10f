FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

include $(wildcard flow/*.mk)
