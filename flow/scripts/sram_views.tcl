# Run-time copies of the SRAM views: tclsh sram_views.tcl OUTPUT_DIR MACRO...

lassign $argv output_dir
set macros [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {

    # Liberty with the address and mask slew limit of the other inputs
    # The kit sets 0.04 ns on addr0, addr1 and wmask0, which no standard cell can
    # drive, so repair_design gives up on the slow corner. The copy gives those pins
    # the 0.5 ns that the library sets on every other input of the macro.
    set liberty [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
    set replaced [regsub -all {(\n[ \t]*max_transition[ \t]*:[ \t]*)0\.04([ \t]*;)} $liberty {\10.5\2} liberty]
    if {$replaced != 3} {
        error "$macro: expected 3 slew limits of 0.04 ns, found $replaced"
    }
    write_file $output_dir/${macro}.lib $liberty

    # LEF with a gate area on every input
    # The kit's LEF has no antenna data, so the router would not protect these pins.
    set lef [read_file $kit/lef/${macro}.lef]
    set inputs [regsub -all {DIRECTION INPUT ;} $lef "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;" lef]
    if {$inputs == 0} {
        error "$macro: no input pins in the LEF"
    }
    write_file $output_dir/${macro}.lef $lef

    puts "$macro: Liberty and LEF written to $output_dir"
}
