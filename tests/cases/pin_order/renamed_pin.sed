# renames s_axis_tlast in the pin order, which the pin check must refuse
s/^\(west,[0-9.]*,\)s_axis_tlast\(,Metal3\)$/\1s_axis_tend\2/
