# LEF abstract with one supply pin removed
#
# check-m7-bad applies this to a copy of the LEF abstract. It drops the first M7 rectangle of
# PIN VSS, so the abstract offers one VSS feed point fewer than VDD and the pin count check
# must refuse the copy.
/^ *PIN VSS *$/ { inside = 1 }
/^ *END VSS *$/ { inside = 0 }
inside && !dropped && /^ *RECT / { dropped = 1; next }
{ print }
