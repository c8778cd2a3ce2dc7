# M7 strap moved onto a reserved track
#
# check-m7-bad applies this to a copy of the routed DEF. It moves the first M7 stripe of the
# special nets to x = 3.088 um, the centre line of reserved track 48, so the reserved track
# check must refuse the copy.
0,/^\( *\(+ ROUTED\|NEW\) M7 [0-9]\+ + SHAPE STRIPE ( \)[0-9]\+\( [0-9]\+ ) ( \)[0-9]\+ /s//\13088\33088 /
