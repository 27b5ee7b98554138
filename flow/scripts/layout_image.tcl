# LAYOUT PICTURE
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Micrometres a pixel: 0.1 for the full pictures, coarser for the README's.
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_PNG)
