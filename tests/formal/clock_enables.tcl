# Flops behind a clock gate cell move to the core clock with the cell's enable
# as clock enable. The cell samples its enable while the clock is low, so a
# flop behind it takes its input at exactly the edges where the enable was
# high, and the proofs can then run on one clock.
yosys -import

# A cell whose flops feed nothing is gone after opt_clean, and then there
# is nothing to move
set cells [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"]
if {[llength $cells] == 0} {
    puts "no clock gate cells left"
    return
}

regsub {/.*$} [lindex $cells 0] {} module
yosys cd $module

foreach cell $cells {
    regsub {^[^/]*/} $cell {} cell
    set text [tee -q -s result.string dump $cell]
    if {![regexp {connect \\CLK ([^\n]+)} $text -> clock]} {
        error "$cell: CLK not connected"
    }
    set flops [string trim [tee -q -s result.string select -list $cell %co:+\[GCLK\] %co:+\[CLK\] t:\$dff %i]]
    if {$flops eq ""} {
        error "$cell: no flops on its gated clock"
    }

    set enable "${cell}.formal_enable"
    add -wire $enable 1
    connect -port $cell ENABLE $enable

    foreach flop [split $flops "\n"] {
        regsub {^[^/]*/} $flop {} flop
        chtype -set \$dffe $flop
        setparam -set EN_POLARITY 1 $flop
        connect -port $flop EN $enable
        connect -port $flop CLK $clock
    }
    puts "$cell: [llength [split $flops "\n"]] flops on the core clock"

    # Nothing else may hang on the gated clock
    select -assert-none $cell %co:+\[GCLK\] %co $cell %d w:* %d
}

yosys cd ..
