# Abstract of cheju_mc for the chip's floorplan

read_db $::env(HANDOFF_DB)
write_abstract_lef $::env(HANDOFF_DIR)/cheju_mc.lef
