# puts m_axis_tvalid on Metal4, which the pin check must refuse
s/^\(east,[0-9.]*,m_axis_tvalid,\)Metal3$/\1Metal4/
