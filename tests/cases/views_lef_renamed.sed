s/^  PIN m_axis_tvalid$/  PIN m_axis_tvalid_renamed/
s/^  END m_axis_tvalid$/  END m_axis_tvalid_renamed/
