set "::so::activity(cha_ce_n\[0\])" {23597.9 0.567571}
set "::so::activity(u_core.u_sched.state\[0\]\$_DFF_PN0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_core.u_sched.state\[0\]\$_DFF_PN0_.D)" {2.66667e+07 0.4}
set "::so::activity(u_core.u_sched.state\[0\]\$_DFF_PN0_.Q)" {2.66667e+07 0.4}
set "::so::activity(u_core.u_sched.state\[1\]\$_DFF_PN0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_core.u_sched.state\[1\]\$_DFF_PN0_.Q)" {1.33333e+07 0.3}
set "::so::activity(u_core.u_sched.spare\$_DFF_PN0_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_core.g_bank\[0\].u_port.addr_q\[0\]\$_DFF_P_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_core.g_bank\[0\].u_port.addr_q\[0\]\$_DFF_P_.Q)" {1.33333e+07 0.5}
set "::so::activity(u_core.g_bank\[1\].u_port.addr_q\[0\]\$_DFF_P_.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_core.g_bank\[1\].u_port.addr_q\[0\]\$_DFF_P_.Q)" {4e+06 0.5}
set "::so::activity(_500_.CLK)" {2.66667e+08 0.5}
set "::so::activity(_500_.Q)" {0 0}
set "::so::activity(scan_lockup_0_0.GATE_N)" {2.66667e+08 0.5}
set "::so::activity(scan_lockup_0_0.Q)" {1e+06 0.5}
set "::so::activity(u_core.u_fifo.g_entry\[0\].word\[0\]\$_DFF_P_.CLK)" {5.33333e+07 0.1}
set "::so::activity(u_core.u_fifo.g_entry\[0\].word\[0\]\$_DFF_P_.Q)" {6.66667e+06 0.5}
set "::so::activity(u_core.u_fifo.g_entry\[1\].word\[0\]\$_DFF_P_.CLK)" {2.66667e+07 0.05}
set "::so::activity(u_core.u_fifo.g_entry\[1\].word\[0\]\$_DFF_P_.Q)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
