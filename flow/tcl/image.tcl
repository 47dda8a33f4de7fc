# Picture of the block (CPR_IMAGE_DB to CPR_IMAGE), supply nets hidden
read_db $::env(CPR_IMAGE_DB)
set resolution [expr {[info exists ::env(CPR_IMAGE_RESOLUTION)] ? $::env(CPR_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CPR_IMAGE)
