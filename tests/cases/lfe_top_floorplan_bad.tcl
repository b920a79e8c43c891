# stage 2 turned MX, stage 3 pushed 5 um east, an output SRAM turned MY, a pixel pin on
# the left edge, chain 5 cut after scan_in, and a chain 4 flop moved onto clk_reg
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stage [$block findInst u_stage2]
$stage setPlacementStatus PLACED
$stage setOrient MX

set stage [$block findInst u_stage3]
$stage setPlacementStatus PLACED
lassign [$stage getLocation] x y
$stage setLocation [expr {$x + 5 * $dbu}] $y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *feature_out* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

place_pin -pin_name pix_tvalid -layer M4 -location {0 60.0} -pin_size {0.2 0.024}

# first SI pin behind a scan input, past its port buffers
proc first_scan_pin {net} {
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    error "no scan flop behind the scan input"
}

[first_scan_pin [[$block findBTerm {scan_in[5]}] getNet]] disconnect

set flop [[first_scan_pin [[$block findBTerm {scan_in[4]}] getNet]] getInst]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk_reg] getNet]
