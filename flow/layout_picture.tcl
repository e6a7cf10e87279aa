# -----------------------------------------------------------------------------
# layout_picture.tcl
# Write the block as DEF for its picture
# -----------------------------------------------------------------------------
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
