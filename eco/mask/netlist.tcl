# Lens-circle mask netlist

# Find every existing net from a register, port or clock-gate pin, because the layout numbers its nets
# differently in each build and grade
puts "mask: finding the existing nets"
set mask_dbu [$block getDbUnitsPerMicron]

proc mask_fail {message} {
    error "mask: $message"
}

proc mask_kind {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
    return $kind
}

proc mask_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        mask_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc mask_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc mask_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc mask_expect {inst pattern what} {
    if {$inst eq "" || ![string match $pattern [mask_kind $inst]]} {
        set found [expr {$inst eq "" ? "no driver" : "[$inst getName] ([mask_kind $inst])"}]
        mask_fail "$what should come from a $pattern cell, found $found"
    }
    return $inst
}

# Walk back through buffers and hold buffers to the gate that makes a signal
proc mask_source {net} {
    while 1 {
        set driver [mask_driver $net]
        if {$driver eq "" || ![string match {BUF*} [mask_kind $driver]] && ![string match {HB*} [mask_kind $driver]]} {
            return $net
        }
        set net [mask_pin_net $driver A]
    }
}

# Follow a port through its input buffer
proc mask_port {name} {
    upvar 1 block block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { mask_fail "no port $name" }
    set loads [mask_loads [$bterm getNet]]
    if {[llength $loads] != 1} { mask_fail "port $name has [llength $loads] loads, expected its input buffer alone" }
    set buffer [mask_expect [[lindex $loads 0] getInst] {BUF*} "the input buffer of $name"]
    return [mask_pin_net $buffer Y]
}

# Index the registers by their RTL name, whatever suffix synthesis gave them
set mask_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut < 0} continue
    dict lappend mask_registers [string range $name 0 [expr {$cut - 1}]] $inst
}

proc mask_register {name} {
    upvar 1 mask_registers registers
    if {![dict exists $registers $name]} { mask_fail "no register $name" }
    set found [dict get $registers $name]
    if {[llength $found] != 1} { mask_fail "[llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc mask_qn {name} {
    upvar 1 mask_registers mask_registers
    return [mask_pin_net [mask_register $name] QN]
}

# Find the one load of a net that is a cell of a given kind and reads all the given nets
proc mask_common_load {net pattern inputs what} {
    set found {}
    foreach iterm [mask_loads $net] {
        set inst [$iterm getInst]
        if {![string match $pattern [mask_kind $inst]] || $inst in $found} continue
        set read {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend read [[$other getNet] getName] }
        }
        set all 1
        foreach input $inputs {
            if {[$input getName] ni $read} { set all 0 }
        }
        if {$all} { lappend found $inst }
    }
    if {[llength $found] != 1} { mask_fail "found [llength $found] $pattern cells for $what, expected one" }
    return [lindex $found 0]
}

# Take the APB inputs after their buffers
set net {}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set net paddr_$bit [mask_port "apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set net pwdata_$bit [mask_port "apb_pwdata\[$bit\]"]
}
dict set net pstrb_0 [mask_port "apb_pstrb\[0\]"]
dict set net pwrite [mask_port apb_pwrite]

# Find the request and prst_n at the D input of ready_q
set ready [mask_register u_regs.ready_q]
set request_live [mask_source [mask_pin_net $ready D]]
set ready_gate [mask_expect [mask_driver $request_live] {AND2*} "the D input of u_regs.ready_q"]
set pclk_reset_n [mask_qn u_rst_pclk.sync]
foreach pin {A B} {
    set input [mask_pin_net $ready_gate $pin]
    set source [mask_driver $input]
    if {$source ne "" && [string match {OA21*} [mask_kind $source]]} {
        set request_inputs [lmap other {A1 A2 B} { [mask_pin_net $source $other] getName }]
        if {[[mask_port apb_psel] getName] ne [lindex $request_inputs 2] || [[mask_qn u_regs.ready_q] getName] ni [lrange $request_inputs 0 1]} {
            mask_fail "[$source getName] does not read apb_psel and u_regs.ready_q as the request does"
        }
        dict set net request $input
    } elseif {$source ne "" && [string match {INV*} [mask_kind $source]]} {
        set reset_gate [mask_expect [mask_driver [mask_pin_net $source A]] {AND2*} "the inverse of prst_n"]
        if {[mask_pin_net $reset_gate A] ne $pclk_reset_n && [mask_pin_net $reset_gate B] ne $pclk_reset_n} {
            mask_fail "[$reset_gate getName] does not read u_rst_pclk.sync"
        }
        dict set net prst_n $input
        dict set net prst_n_n [mask_pin_net $source A]
    }
}
foreach name {request prst_n} {
    if {![dict exists $net $name]} { mask_fail "no $name input on [$ready_gate getName]" }
}

# Find ~commit_pending and ~staging_rst_n from their registers
set pending [list [mask_qn u_regs.commit_request] [mask_qn u_regs.commit_queued] [mask_qn u_regs.u_commit_ack_sync.q]]
set pending_gate [mask_common_load [lindex $pending 0] {AND3*} $pending "~commit_pending"]
dict set net pending_n [mask_pin_net $pending_gate Y]

set staging [list [mask_qn u_regs.staging_reset_1] [mask_qn u_regs.staging_reset_2] [dict get $net prst_n_n]]
set staging_gate [mask_common_load [lindex $staging 0] {AND3*} $staging "~staging_rst_n"]
dict set net staging_reset [mask_pin_net $staging_gate Y]

# Find write_ok at the D input of slverr_q
set slverr_gate [mask_expect [mask_driver [mask_source [mask_pin_net [mask_register u_regs.slverr_q] D]]] {AND3*} \
    "the D input of u_regs.slverr_q"]
set slverr_inputs [lmap pin {A B C} { mask_pin_net $slverr_gate $pin }]
set refused [lsearch -all -not -exact $slverr_inputs $request_live]
set refused [lmap index $refused { if {[lindex $slverr_inputs $index] eq [dict get $net pwrite]} continue; set index }]
if {[llength $refused] != 1 || [llength [lsort -unique $slverr_inputs]] != 3} {
    mask_fail "[$slverr_gate getName] should read request & prst_n, apb_pwrite and ~write_ok"
}
set refused_pin [$slverr_gate findITerm [lindex {A B C} $refused]]
set refused_inverter [mask_expect [mask_driver [$refused_pin getNet]] {INV*} "~write_ok at [$slverr_gate getName]"]
dict set net write_ok [mask_pin_net $refused_inverter A]
dict set cut_pin refused $refused_pin

# Find the released read data at the D inputs of rdata_q. Synthesis ends most bits in an inverter, whose input
# is the inverted read data; a bit that ends in another gate gets a spare inverter in the read cone.
set rdata_direct {}
for {set bit 0} {$bit < 8} {incr bit} {
    set register [mask_register "u_regs.rdata_q\[$bit\]"]
    set driver [mask_driver [mask_pin_net $register D]]
    if {$driver eq ""} { mask_fail "the D input of u_regs.rdata_q\[$bit\] has no driver" }
    if {[string match {INV*} [mask_kind $driver]]} {
        dict set net rdata_n_$bit [mask_pin_net $driver A]
    } else {
        dict set net rdata_old_$bit [mask_pin_net $register D]
        lappend rdata_direct $bit
    }
    dict set cut_pin rdata_$bit [$register findITerm D]
}

# Find the clk reset synchronizer, the inverted test mode and the commit handshake registers. The change makes
# its own rst_n from them, because synthesis shapes that gate differently from grade to grade.
dict set net clk_sync_n [mask_qn u_rst_clk.sync]
set test_mode_inverter [mask_expect [[lindex [mask_loads [[$block findBTerm test_mode] getNet]] 0] getInst] {INV*} "the inverter on test_mode"]
dict set net test_mode_n [mask_pin_net $test_mode_inverter Y]
dict set net sync_n [mask_qn u_regs.u_commit_request_sync.q]
dict set net ack_n [mask_qn u_regs.commit_ack]
dict set net repeat_n [mask_qn u_regs.commit_repeat]
dict set net configured_n [mask_qn u_regs.commit_configured]
dict set net marked_n [mask_qn u_writer.head_commit]

# Take the slot enables from the clock gates
foreach slot {0 1} {
    set gate [$block findInst u_regs.u_cfg${slot}_gate.u_icg]
    if {$gate eq "NULL"} { mask_fail "no clock gate u_regs.u_cfg${slot}_gate.u_icg" }
    mask_expect $gate {ICG*} "the enable of slot $slot"
    dict set net enable_$slot [mask_pin_net $gate ENA]
}

# Take rho and the slot of stage 4
dict set net slot_n [mask_qn "u_coord.tag4\[8\]"]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set net rho_n_$bit [mask_qn "u_coord.rho_at4\[[expr {$bit + 8}]\]"]
}

# Find the sign bits of xs10
foreach color {0 1 2} {
    set register [mask_register "u_coord.xs10\[[expr {22 * $color + 21}]\]"]
    set input [mask_pin_net $register D]
    if {[mask_driver $input] eq ""} { mask_fail "the D input of [$register getName] has no driver" }
    dict set net sign_$color $input
    dict set cut_pin sign_$color [$register findITerm D]
}

# Find the only functional load of clamp_error
set clamp_error [mask_register u_coord.clamp_error]
dict set net clamp_error_n [mask_pin_net $clamp_error QN]
set clamp_loads {}
foreach iterm [mask_loads [dict get $net clamp_error_n]] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match {SDF*} [mask_kind [$iterm getInst]]]} continue
    lappend clamp_loads $iterm
}
if {[llength $clamp_loads] != 1 || [string match {BUF*} [mask_kind [[lindex $clamp_loads 0] getInst]]] ||
    [string match {HB*} [mask_kind [[lindex $clamp_loads 0] getInst]]]} {
    mask_fail "u_coord.clamp_error should have one functional load besides the scan chain"
}
dict set cut_pin clamp [lindex $clamp_loads 0]

foreach name [lsort [dict keys $net]] {
    puts [format "mask:   %-14s %s" $name [[dict get $net $name] getName]]
}

# List the change cone by cone, each gate with its spare kind and its pins, output last
set gates {}
set cuts {}
proc gate {role kind args} {
    upvar 1 gates gates cone cone
    lappend gates [list $cone $role $kind $args]
}
proc register {role name} {
    upvar 1 register_names register_names
    dict set register_names $role $name
}
set register_names {}
proc cut {name signal} {
    upvar 1 cuts cuts cone cone
    lappend cuts [list $cone $name $signal]
}

# Decode RHO_MAX
set cone decode
gate A1 NOR2 A paddr_11 B paddr_10 Y zero_11_10
gate A2 NOR2 A paddr_9 B paddr_8 Y zero_9_8
gate A3 NOR2 A paddr_6 B paddr_5 Y zero_6_5
gate A4 NOR2 A paddr_4 B paddr_2 Y zero_4_2
gate A5 NOR2 A paddr_1 B paddr_0 Y zero_1_0
gate A6 NAND2 A paddr_7 B paddr_3 Y ones_n
gate A7 NAND2 A zero_11_10 B zero_9_8 Y high_n
gate A8 NAND2 A zero_6_5 B zero_4_2 Y middle_n
gate A9 NOR2 A high_n B middle_n Y zero_upper
gate A10 NAND2 A zero_1_0 B zero_upper Y zeros_n
gate A11 NOR2 A zeros_n B ones_n Y hit

# Qualify the access
set cone access
gate B1 NAND2 A request B hit Y request_hit_n
gate B2 INV A request_hit_n Y request_hit
gate B3 NAND2 A request_hit B pending_n Y accept_n
gate B4 INV A accept_n Y accept
gate B5 NAND2 A pwrite B pstrb_0 Y strobe_n
gate B6 NAND2 A accept B prst_n Y accept_live_n
gate B7 NOR2 A strobe_n B accept_live_n Y write
gate B8 BUFx4 A write Y write_buffered
gate B9 NOR2 A request_hit_n B pwrite Y read
gate B10 NAND2 A read B prst_n Y read_n

# Stage RHO_MAX
set cone staging
gate C0 NOR2 A write_buffered B staging_reset Y hold
for {set bit 0} {$bit < 8} {incr bit} {
    gate C$bit.1 INV A pwdata_$bit Y wdata_n_$bit
    gate C$bit.2 AOI22 A1 write_buffered A2 wdata_n_$bit B1 hold B2 staged_n_$bit Y staged_next_$bit
    gate C$bit.3 FLOP_pclk D staged_next_$bit QN staged_n_$bit
    register C$bit.3 "u_regs.rho_max_staged\[$bit\]\$_DFFE_PP_"
}

# Merge RHO_MAX into the read data
set cone read
foreach bit $rdata_direct {
    gate D$bit.n INV A rdata_old_$bit Y rdata_n_$bit
}
for {set bit 0} {$bit < 8} {incr bit} {
    gate D$bit OAI22 A1 rdata_n_$bit A2 rdata_n_$bit B1 read_n B2 staged_n_$bit Y rdata_$bit
    cut rdata_$bit rdata_$bit
}

# Accept writes to RHO_MAX while no commit is pending
set cone refusal
gate E1 NOR2 A write_ok B accept Y refused
cut refused refused

# Rebuild the slot selects
# Commit take comes from its registers rather than from the buffer trees of the cfg0 and cfg1 load
# multiplexers, which differ between grades. The slots use it only while a slot enable is high, when capture
# is 1 or rst_n is 0, so capture can be left out. It needs the frame start's mark, an offered request, and a
# request that is no repeat unless the slots were cleared since the last take.
set cone selects
gate F0 NAND2 A clk_sync_n B test_mode_n Y rst_n
gate F1 INV A rst_n Y rst_n_n
gate F2 NAND2 A ack_n B rst_n Y take_blocked
gate F3 NOR2 A sync_n B take_blocked Y offered
gate F9 NOR2 A repeat_n B configured_n Y repeat_answered
gate F10 NOR2 A marked_n B repeat_answered Y marked_open
gate F11 NAND2 A offered B marked_open Y take_n
gate F12 INV A take_n Y take
gate F4 NOR2 A rst_n_n B take Y keep

# Load slot 0, with buffers of its own for take, keep and the load enable beside its gates, so that no select
# net spans both slots
set cone slot0
gate G.t BUFx4 A take Y take_0
gate G.k BUFx4 A keep Y keep_0
gate G.l BUFx4 A enable_0 Y load_0
for {set bit 0} {$bit < 8} {incr bit} {
    gate G$bit.1 AOI22 A1 take_0 A2 staged_n_$bit B1 keep_0 B2 slot1_n_$bit Y slot0_select_$bit
    gate G$bit.2 NAND2 A load_0 B slot0_select_$bit Y slot0_load_n_$bit
    gate G$bit.3 OAI22 A1 slot0_load_n_$bit A2 slot0_load_n_$bit B1 load_0 B2 slot0_n_$bit Y slot0_next_$bit
    gate G$bit.4 FLOP_clk D slot0_next_$bit QN slot0_n_$bit
    register G$bit.4 "u_regs.rho_max0\[$bit\]\$_DFFE_PP_"
}

# Load slot 1
set cone slot1
gate H.t BUFx4 A take Y take_1
gate H.k BUFx4 A keep Y keep_1
gate H.l BUFx4 A enable_1 Y load_1
for {set bit 0} {$bit < 8} {incr bit} {
    gate H$bit.1 AOI22 A1 take_1 A2 staged_n_$bit B1 keep_1 B2 slot0_n_$bit Y slot1_select_$bit
    gate H$bit.2 NAND2 A load_1 B slot1_select_$bit Y slot1_load_n_$bit
    gate H$bit.3 OAI22 A1 slot1_load_n_$bit A2 slot1_load_n_$bit B1 load_1 B2 slot1_n_$bit Y slot1_next_$bit
    gate H$bit.4 FLOP_clk D slot1_next_$bit QN slot1_n_$bit
    register H$bit.4 "u_regs.rho_max1\[$bit\]\$_DFFE_PP_"
}

# Compare rho[15:8] with RHO_MAX of the pixel's slot, as the carry of rho + ~RHO_MAX
# The propagate terms are XOR2 spares, which nothing else uses, in place of a NAND2 or NOR2. An exclusive
# propagate gives the same carry, since generate covers the case where both operands are 1.
set cone compare
gate J1 INVx2 A slot_n Y slot
gate J2 BUF A slot_n Y slot_buffered_n
for {set bit 0} {$bit < 8} {incr bit} {
    gate J$bit.m AOI22 A1 slot B1 slot_buffered_n A2 slot1_n_$bit B2 slot0_n_$bit Y limit_$bit
}
gate J0.a INV A rho_n_0 Y rho_0
gate J0.b INV A limit_0 Y limit_n_0
gate J0.g NAND2 A rho_0 B limit_n_0 Y carry_n_1
foreach bit {1 2 3 4 5 6 7} {
    set next [expr {$bit + 1}]
    if {$bit % 2} {
        gate J$bit.a INV A rho_n_$bit Y rho_$bit
        gate J$bit.b INV A limit_$bit Y limit_n_$bit
        gate J$bit.g NAND2 A rho_$bit B limit_n_$bit Y generate_n_$bit
        gate J$bit.p XOR2 A rho_$bit B limit_$bit Y propagate_n_$bit
        gate J$bit.c OAI22 A1 generate_n_$bit A2 generate_n_$bit B1 propagate_n_$bit B2 carry_n_$bit Y carry_$next
    } else {
        gate J$bit.g NOR2 A rho_n_$bit B limit_$bit Y generate_$bit
        gate J$bit.p XOR2 A rho_n_$bit B limit_$bit Y propagate_$bit
        gate J$bit.c AOI22 A1 propagate_$bit A2 carry_$bit B1 generate_$bit B2 generate_$bit Y carry_n_$next
    }
}

# Carry the flag from stage 5 to 10, then mask the sign of xs10 and the clamp error
set cone flag
gate K1 FLOP_clk D carry_8 QN masked_n_5
foreach stage {6 7 8 9 10} {
    set previous [expr {$stage - 1}]
    gate K[expr {$stage - 4}].i INV A masked_n_$previous Y masked_$previous
    gate K[expr {$stage - 4}] FLOP_clk D masked_$previous QN masked_n_$stage
}
foreach role {K1 K2 K3 K4 K5 K6} name {rho_masked5 rho_masked_delay[0] rho_masked_delay[1] rho_masked_delay[2]
    rho_masked_delay[3] rho_masked10} {
    register $role "u_coord.$name\$_DFF_P_"
}
foreach color {0 1 2} {
    gate L$color.1 INV A sign_$color Y sign_n_$color
    gate L$color.2 NAND2 A sign_n_$color B masked_n_9 Y sign_masked_$color
    cut sign_$color sign_masked_$color
}
gate M1 INV A clamp_error_n Y clamp
gate M2 NAND2 A clamp B masked_n_10 Y clamp_kept_n
cut clamp clamp_kept_n

# Map each gate kind to the spares that can serve it
set kind_cells {
    NAND2 {NAND2x1} NOR2 {NOR2x1} AOI22 {AOI22x1} OAI22 {OAI22x1} XOR2 {XOR2x1} INV {INVx1 INVx2} INVx2 {INVx2}
    BUF {BUFx2 BUFx4} BUFx4 {BUFx4} FLOP_pclk {SDFHx1_pclk} FLOP_clk {SDFHx1_clk}
}

# Find the free spares. A gate is free with every input on a tie net and its output open, a flop with D tied.
puts "mask: collecting free spares"
proc mask_tied {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_c\d+_tie_\d+$} [$net getName]]}]
}
set spares {}
foreach inst [$block getInsts] {
    set fields [split [$inst getName] _]
    if {[lindex $fields 0] ne "spare" || [string match TIE* [lindex $fields 2]]} continue
    set cell [lindex $fields 2]
    if {[llength $fields] == 5} { append cell _[lindex $fields 3] }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $cell]} {
            if {$pin eq "D" && ![mask_tied $iterm]} { set free 0 }
        } elseif {[$iterm isInputSignal] && ![mask_tied $iterm] || [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    set box [$inst getBBox]
    dict set spares [$inst getName] [dict create cell $cell cluster [string range [lindex $fields 1] 1 end] \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $mask_dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $mask_dbu}] \
        free $free inst $inst]
}
set free_before {}
dict for {name spare} $spares {
    if {[dict get $spare free]} { dict incr free_before [dict get $spare cell] }
}

# Locate an instance in um
proc mask_place {inst} {
    upvar 1 mask_dbu dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Choose the spares. The clk cones choose first, the compare, the flag chain and the commit take ahead of the slots, and the
# pclk cones, which have 5 ns, take what is left. A cone's anchor is the centroid of the cells it connects to:
# the drivers of the existing nets it reads, the cells whose pins it takes over, and the spares already chosen
# on either side of it. Its gates then choose in the order above, each the nearest free spare of its kind to
# the centroid of the cone's anchor and its own placed neighbours, so that chains stay together. Ties go to
# the lower name.
set cone_order {compare flag selects slot0 slot1 staging read access decode refusal}
set producer {}
set readers {}
foreach entry $gates {
    lassign $entry cone role kind pins
    if {$cone ni $cone_order} { mask_fail "cone $cone has no turn" }
    dict set producer [lindex $pins end] $role
    foreach {pin signal} [lrange $pins 0 end-2] { dict lappend readers $signal $role }
}

# Locate the cells that one gate connects to, as far as they are known
proc mask_gate_points {entry} {
    upvar 1 net net producer producer readers readers chosen chosen spares spares cut_places cut_places \
        mask_dbu mask_dbu
    lassign $entry cone role kind pins
    set points {}
    set neighbours {}
    foreach {pin signal} [lrange $pins 0 end-2] {
        if {[dict exists $net $signal]} {
            set driver [mask_driver [dict get $net $signal]]
            if {$driver ne ""} { lappend points [mask_place $driver] }
        } else {
            lappend neighbours [dict get $producer $signal]
        }
    }
    set output [lindex $pins end]
    if {[dict exists $readers $output]} { lappend neighbours {*}[dict get $readers $output] }
    if {[dict exists $cut_places $output]} { lappend points {*}[dict get $cut_places $output] }
    foreach neighbour $neighbours {
        if {![dict exists $chosen $neighbour]} continue
        set spare [dict get $spares [dict get $chosen $neighbour]]
        lappend points [list [dict get $spare x] [dict get $spare y]]
    }
    return $points
}

proc mask_centroid {points} {
    set points [lsort -unique $points]
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [llength $points]]
}

set cut_places {}
foreach entry $cuts {
    lassign $entry cone name signal
    dict lappend cut_places $signal [mask_place [[dict get $cut_pin $name] getInst]]
}
set chosen {}
foreach cone $cone_order {
    set points {}
    foreach entry $gates {
        if {[lindex $entry 0] eq $cone} { lappend points {*}[mask_gate_points $entry] }
    }
    set anchor [mask_centroid $points]
    puts [format "mask: cone %-9s anchor (%.1f, %.1f) um from %d cells" $cone {*}$anchor]

    foreach entry $gates {
        lassign $entry gate_cone role kind pins
        if {$gate_cone ne $cone} continue
        lassign [mask_centroid [list [lrange $anchor 0 1] {*}[mask_gate_points $entry]]] anchor_x anchor_y
        set cells [dict get $kind_cells $kind]
        set candidates {}
        dict for {name spare} $spares {
            if {![dict get $spare free] || [dict get $spare cell] ni $cells} continue
            lappend candidates [list [expr {hypot([dict get $spare x] - $anchor_x, [dict get $spare y] - $anchor_y)}] $name]
        }
        if {![llength $candidates]} { mask_fail "no free spare left for $role ($kind)" }
        set best [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0]
        dict set chosen $role [lindex $best 1]
        dict set spares [lindex $best 1] free 0
        dict set spares [lindex $best 1] distance [lindex $best 0]
    }
}

# Create the new nets
# A spare flop's QN already drives the scan input of the next flop in its chain, so its net is kept and
# carries the new signal as well.
set new_nets {}
set created 0
foreach entry $gates {
    lassign $entry cone role kind pins
    set signal [lindex $pins end]
    if {[dict exists $net $signal]} { mask_fail "$signal is driven twice" }
    set output [[dict get $spares [dict get $chosen $role] inst] findITerm [lindex $pins end-1]]
    if {[$output getNet] ne "NULL"} {
        if {![string match FLOP_* $kind]} { mask_fail "the output of [dict get $chosen $role] is connected" }
        dict set net $signal [$output getNet]
    } else {
        set name mask_$signal
        if {[$block findNet $name] ne "NULL"} { mask_fail "net $name exists already" }
        dict set net $signal [odb::dbNet_create $block $name]
        incr created
    }
    lappend new_nets $signal
}

# Connect the spares, taking each used input off its tie net
# The spare gates are dont_touch, which forbids any change of their pins, so the mark is lifted for the
# edit and put back.
puts "mask: connecting [llength $gates] spares"
foreach entry $gates {
    lassign $entry cone role kind pins
    set inst [dict get $spares [dict get $chosen $role] inst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
        if {![dict exists $net $signal]} { mask_fail "$role reads $signal, which nothing drives" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { mask_fail "[$inst getName] has no pin $pin" }
        if {[$iterm getNet] eq [dict get $net $signal]} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [dict get $net $signal]
    }
    $inst setDoNotTouch $kept
}

# Move the loads that the change takes over
foreach entry $cuts {
    lassign $entry cone name signal
    set iterm [dict get $cut_pin $name]
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $net $signal]
    puts "mask: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from $old to [[dict get $net $signal] getName]"
}


# Report the spares used
puts [format "mask: %-6s %-28s %-7s %-10s %-8s %s" role spare cluster distance cone register]
foreach entry $gates {
    lassign $entry cone role
    set name [dict get $chosen $role]
    set register [expr {[dict exists $register_names $role] ? [dict get $register_names $role] : ""}]
    puts [format "mask: %-6s %-28s %-7s %7.1f um %-8s %s" $role $name [dict get $spares $name cluster] \
        [dict get $spares $name distance] $cone $register]
}
set used {}
foreach role [dict keys $chosen] {
    dict incr used [dict get $spares [dict get $chosen $role] cell]
}
puts [format "mask: %-12s %5s %5s" kind used left]
foreach cell [lsort [dict keys $free_before]] {
    set count [expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
    puts [format "mask: %-12s %5d %5d" $cell $count [expr {[dict get $free_before $cell] - $count}]]
}

# Report the longest new connections, from pin to pin
set longest {}
foreach signal $new_nets {
    set places [lmap iterm [[dict get $net $signal] getITerms] { mask_place [$iterm getInst] }]
    set span 0.0
    foreach first $places {
        foreach second $places {
            set span [expr {max($span, abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]))}]
        }
    }
    lappend longest [list $span $signal [llength $places] [[dict get $net $signal] getName]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $longest] 0 9] {
    puts [format "mask: %-18s %6.1f um between its farthest pins (%d pins, net %s)" [lindex $entry 1] [lindex $entry 0] \
        [lindex $entry 2] [lindex $entry 3]]
}
puts "mask: [llength $gates] spares connected, $created nets created, [llength $cuts] pins moved"
