# expect: utilization at floorplan
export CORE_UTILIZATION_TARGET = 60
