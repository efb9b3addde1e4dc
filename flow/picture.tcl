# rawc layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $result_dir/6_detail_place.def

# Leave out the Metal1 rails and the Metal5 straps, which would cover the cells
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 Metal5}} {
                odb::dbSBox_destroy $shape
            }
        }
    }
}
save_image -width 1000 -display_option {Layers/Via4 false} doc/images/rawc_placed.png
