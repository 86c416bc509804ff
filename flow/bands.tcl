# Macro columns and logic bands in core microns from the core's south-west corner
# The macros keep their size. The two corridors share the width that the columns leave as 140 : 343, and the
# south, residual, back and SAD bands share the height that the four macro rows leave as 360 : 220 : 67 : 360,
# so every band grows with the outline.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set band_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set record_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set band_width [ord::dbu_to_microns [$band_master getWidth]]
set band_height [ord::dbu_to_microns [$band_master getHeight]]
set record_width [ord::dbu_to_microns [$record_master getWidth]]
set record_height [ord::dbu_to_microns [$record_master getHeight]]

# Columns
set width_scale [expr {($core_width - 2 * $band_width - $record_width) / (140.0 + 343.0)}]
set column_a 0.0
set column_b [expr {$band_width + 140.0 * $width_scale}]
set column_c [expr {$core_width - $record_width}]
set corridor [list $band_width $column_b]
set main_corridor [list [expr {$column_b + $band_width}] $column_c]

# Rows
set height_scale [expr {($core_height - 4 * $band_height) / (360.0 + 220.0 + 67.0 + 360.0)}]
set prev_row [expr {360.0 * $height_scale}]
set residual_band [list [expr {$prev_row + $band_height}] [expr {$prev_row + $band_height + 220.0 * $height_scale}]]
set cur_row [lindex $residual_band 1]
set ref_south_row [expr {$cur_row + $band_height + 67.0 * $height_scale}]
set sad_band [list [expr {$ref_south_row + $band_height}] [expr {$core_height - $band_height}]]
set ref_north_row [lindex $sad_band 1]

# Record memories at the north end of column C, around the record band
set record_north_row [expr {$core_height - $record_height}]
set record_band [list [expr {$record_north_row - 134.0 * $height_scale}] $record_north_row]
set record_south_row [expr {[lindex $record_band 0] - $record_height}]
