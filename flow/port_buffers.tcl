# PORT BUFFERS
# Repair can hang a load straight on an input port beside the port buffer,
# and sign-off wants a buffer between every port and its logic. An input
# whose net reaches anything but a buffer gets a new buffer after the port.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk s_axi_aclk}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "Port buffers: $count inputs buffered again"
}
