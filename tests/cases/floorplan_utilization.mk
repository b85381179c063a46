# expect: utilization at floorplan
export CORE_UTILIZATION_MAX = 30
