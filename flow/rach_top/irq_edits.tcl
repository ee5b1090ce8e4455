# NETLIST EDITS OF THE INTERRUPT
# Every cell of the change is created here by name and wired to the base registers' outputs. The kit's flops
# have only QN, so each base register is read inverted (suffix _n below), and the gates are chosen for that.
# The new registers take the names that synthesis gives them in the present RTL.

set block [ord::get_db_block]
set db [ord::get_db]

# LOOK-UPS
# The database keeps the brackets of a bus bit escaped, as the DEF writes them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A register's instance is its RTL name followed by synthesis's suffix, which starts with '$'.
proc register_inst {name} {
  global block
  set prefix "[db_name $name]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc register_output {name} {
  return [pin_net [register_inst $name] QN]
}

set eco_cells {}
set eco_nets {}

proc eco_net {name} {
  global block eco_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend eco_nets $name
  return $net
}

# eco_cell NAME MASTER PIN NET ...: a new cell with its pins connected
proc eco_cell {name master args} {
  global block db eco_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name ($master) was not created"
  }
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_cells $name
  return $inst
}

# BASE SIGNALS
set valid_n [register_output u_reg_bridge.access_valid]
set write_n [register_output u_reg_bridge.access_write]
for {set bit 0} {$bit < 10} {incr bit} {
  set word_n($bit) [register_output "u_reg_bridge.access_word\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set data_n($bit) [register_output "u_reg_bridge.access_wdata\[$bit\]"]
  set status_n($bit) [register_output "u_regfile.status\[$bit\]"]
}
# QN of the pipeline's arm reset is high while the register file is held in reset
set in_reset [register_output u_reset_pipe.arm_rst_n]

# Clocks, scan enable and the bridge's link reset, from neighbours of the same kind
set status_flop [register_inst "u_regfile.status\[0\]"]
set main_clock [pin_net $status_flop CLK]
set scan_enable [pin_net $status_flop SE]
set answer_flop [register_inst u_reg_bridge.u_answer_sync.stage1]
set register_clock [pin_net $answer_flop CLK]
set link_reset [pin_net $answer_flop RESETN]
set tie_high [pin_net $answer_flop SETN]
set answer_mux [$block findInst [scan_mux_name [$answer_flop getName]]]
set mux_enable [pin_net $answer_mux A1]
set mux_enable_n [pin_net $answer_mux B1]

# WORD DECODE
# IRQ_ENABLE is word 0x013: bits 0, 1 and 4 set, the rest clear.
set word_high [eco_net irq_word_high]
set word_upper [eco_net irq_word_upper]
set word_low [eco_net irq_word_low]
set valid [eco_net irq_valid]
set select_n [eco_net irq_select_n]
set select [eco_net irq_select]
set write [eco_net irq_write]
set load_n [eco_net irq_load_n]
set load [eco_net irq_load]
eco_cell irq_eco_word_high AND4x1_ASAP7_75t_R A $word_n(2) B $word_n(3) C $word_n(5) D $word_n(6) Y $word_high
eco_cell irq_eco_word_upper AND3x1_ASAP7_75t_R A $word_n(7) B $word_n(8) C $word_n(9) Y $word_upper
eco_cell irq_eco_word_low NOR3x1_ASAP7_75t_R A $word_n(0) B $word_n(1) C $word_n(4) Y $word_low
eco_cell irq_eco_valid INVx1_ASAP7_75t_R A $valid_n Y $valid
eco_cell irq_eco_select AND4x1_ASAP7_75t_R A $word_high B $word_upper C $word_low D $valid Y $select
eco_cell irq_eco_select_n INVx1_ASAP7_75t_R A $select Y $select_n
eco_cell irq_eco_write INVx1_ASAP7_75t_R A $write_n Y $write
eco_cell irq_eco_load AND2x2_ASAP7_75t_R A $select B $write Y $load
eco_cell irq_eco_load_n INVx1_ASAP7_75t_R A $load Y $load_n

# IRQ_ENABLE
# Next value: held in reset, the written bit on a load, the register's own value otherwise.
for {set bit 0} {$bit < 4} {incr bit} {
  set flop_name [db_name "u_regfile.irq_enable\[$bit\]\$_DFFE_PP_"]
  set enable_n($bit) [eco_net "u_regfile.irq_enable_n_$bit"]
  set next_n [eco_net "irq_enable_next_n_$bit"]
  set next [eco_net "irq_enable_next_$bit"]
  eco_cell "irq_eco_enable_mux_$bit" AO22x1_ASAP7_75t_R A1 $load A2 $data_n($bit) B1 $load_n B2 $enable_n($bit) \
    Y $next_n
  eco_cell "irq_eco_enable_clear_$bit" NOR2x1_ASAP7_75t_R A $in_reset B $next_n Y $next
  eco_cell $flop_name SDFHx1_ASAP7_75t_R CLK $main_clock D $next SE $scan_enable QN $enable_n($bit)
}

# LEVEL
# Any STATUS bit set with its enable set, registered, and held low in reset
set any_clear [eco_net irq_any_clear]
set level_next [eco_net irq_level_next]
set level_n [eco_net u_regfile.irq_level_n]
for {set bit 0} {$bit < 4} {incr bit} {
  set masked_n($bit) [eco_net "irq_masked_n_$bit"]
  eco_cell "irq_eco_masked_$bit" OR2x2_ASAP7_75t_R A $status_n($bit) B $enable_n($bit) Y $masked_n($bit)
}
eco_cell irq_eco_any_clear AND4x1_ASAP7_75t_R A $masked_n(0) B $masked_n(1) C $masked_n(2) D $masked_n(3) \
  Y $any_clear
eco_cell irq_eco_level_clear NOR2x1_ASAP7_75t_R A $in_reset B $any_clear Y $level_next
eco_cell "u_regfile.irq_level\$_DFF_P_" SDFHx1_ASAP7_75t_R CLK $main_clock D $level_next SE $scan_enable QN $level_n

# READ PATH
# The old read mux gives 0 at word 0x013, so IRQ_ENABLE's bits are ORed into the read holding register's
# next value while an access selects that word. The OR gate is SLVT, since it lengthens a path of the base
# that had about 38 ps to spare at SS.
for {set bit 0} {$bit < 4} {incr bit} {
  set hold_flop [register_inst "u_reg_bridge.read_hold\[$bit\]"]
  set hold_d [$hold_flop findITerm D]
  set old_next [$hold_d getNet]
  set read_term [eco_net "irq_read_$bit"]
  set new_next [eco_net "irq_read_next_$bit"]
  eco_cell "irq_eco_read_$bit" NOR2x1_ASAP7_75t_R A $select_n B $enable_n($bit) Y $read_term
  $hold_d disconnect
  eco_cell "irq_eco_read_or_$bit" OR2x2_ASAP7_75t_SL A $old_next B $read_term Y $new_next
  $hold_d connect $new_next
}

# SYNCHRONIZER
# Both stages keep the asynchronous clear of the bridge's link reset, behind scan multiplexers like those of
# the bridge's own synchronizers.
set level [eco_net irq_level]
eco_cell irq_eco_level INVx1_ASAP7_75t_R A $level_n Y $level
set stage_input $level
foreach stage {stage1 stage2} {
  set flop_name "u_reg_bridge.u_irq_sync.$stage\$_DFF_PP0_"
  set scan_d [eco_net "${flop_name}_scan_d"]
  set stage_n($stage) [eco_net "u_reg_bridge.u_irq_sync.${stage}_n"]
  set mux [eco_cell [scan_mux_name $flop_name] AO22x1_ASAP7_75t_R A1 $mux_enable B1 $mux_enable_n B2 $stage_input \
    Y $scan_d]
  $mux setDoNotTouch 1
  eco_cell $flop_name DFFASRHQNx1_ASAP7_75t_R CLK $register_clock D $scan_d RESETN $link_reset SETN $tie_high \
    QN $stage_n($stage)
  set stage_input [eco_net "irq_${stage}"]
  eco_cell "irq_eco_${stage}" INVx2_ASAP7_75t_R A $stage_n($stage) Y $stage_input
}

# OUTPUT PORT
# The second stage's true value drives reg_irq through a repeater halfway to the pin and an output buffer at
# it, as the other register port outputs have.
set port_net [eco_net reg_irq]
set port [odb::dbBTerm_create $port_net reg_irq]
$port setIoType OUTPUT
$port setSigType SIGNAL
set repeated [eco_net irq_repeat]
eco_cell irq_eco_repeat BUFx4_ASAP7_75t_R A $stage_input Y $repeated
eco_cell irq_eco_output BUFx2_ASAP7_75t_R A $repeated Y $port_net

puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added"
