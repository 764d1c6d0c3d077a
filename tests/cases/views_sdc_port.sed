0,/\[get_ports {m_axis_tvalid}\]/s//[get_ports {m_axis_tvalid_port_renamed}]/
