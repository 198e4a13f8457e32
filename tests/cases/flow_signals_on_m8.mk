# Flow settings that let signals onto M8, which the floorplan check rejects

export TARGET_UTILIZATION = 52
export OUTLINE_RATIO = 1.3
export MACRO_ROWS_HALO_X = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export HOLD_BUFFERS_PER_PIN = 5
