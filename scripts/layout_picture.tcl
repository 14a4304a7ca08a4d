# Small PNG of a placed or routed database, for runs/ and the README
# Usage: ODB=in.odb PNG=out.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
read_db $::env(ODB)

# The display controls exist only inside the viewer, so the picture is taken there.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$die_width / 800.0}]
gui::show {
    gui::fit
    # cells and signal wiring, without the supply straps that cover them
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -resolution $::picture_resolution $::env(PNG)
} false
