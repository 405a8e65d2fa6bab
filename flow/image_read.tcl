# The kit's LEF files, the blocks' LEF files of IMAGE_LEFS and the DEF of IMAGE_DEF, for the layout pictures;
# the caller sets flow and root
source $flow/settings/common.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $::env(IMAGE_LEFS)] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)
