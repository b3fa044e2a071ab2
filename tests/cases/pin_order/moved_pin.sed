# moves reg_req along the south edge to the half micron of its position, which the pin check must refuse
s/^\(south,[0-9]*\)\.[0-9]*\(,reg_req,Metal2\)$/\1.500\2/
