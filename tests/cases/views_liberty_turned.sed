/^ *pin("m_axis_tvalid") {$/,/direction/s/direction : output;/direction : input;/
