# DESIGN
ENGINE_JSON      := designs/czc_engine.json
ENGINE_PERIOD_PS := 889

# Units that keep their boundary in synthesis
ENGINE_KEEP := czc_tile_in czc_plane_stats czc_plane_predict czc_meta_buf czc_stage_buf czc_residual \
               czc_group_pack czc_window_pack czc_packed_buf czc_sector_out czc_sram_64x256 czc_sram_128x64

# FLOORPLAN
ENGINE_UTILIZATION := 0.53
ENGINE_ASPECT      := 1.4
# Frozen outline, 53% of run e6's synthesized cells and SRAMs at 1.4 to 1
ENGINE_OUTLINE_WIDTH  := 196.128
ENGINE_OUTLINE_HEIGHT := 140.4
# Space in front of each SRAM's pin edge for five buffers an input, and around the rest
ENGINE_PIN_KEEPOUT := 6.0
ENGINE_HALO        := 2.0

# PINS
ENGINE_PIN_LAYER   := M5

# PLACEMENT
ENGINE_DENSITY     := 0.62
ENGINE_SETUP_MARGIN := 0
