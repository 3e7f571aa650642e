# =============================================================================
# final.tcl: fill, final views, GDS and sign-off timing
# =============================================================================

set input_db 5_route
set ::clock_tree_built 1
source flow/setup.tcl
source flow/lib/common.tcl
source flow/lib/finish.tcl
run_hook final

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

place_fillers
check_placement

# -----------------------------------------------------------------------------
# Views, GDS and timing
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the views come first.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
write_merged_gds $build/6_final
report_extracted_timing $build/6_final

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

exec env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl >@ stdout 2>@ stderr
