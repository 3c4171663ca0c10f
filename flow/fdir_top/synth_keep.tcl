# The four column copies of the broadcast register are equal, and flat synthesis would merge them into one bank. So
# would the ten select registers of the S1 lane groups. The elaborated module names carry their instance paths, so
# they are found by pattern.
setattr -mod -set keep_hierarchy 1 fdir_broadcast*
select -assert-mod-count 4 fdir_broadcast*
setattr -mod -set keep_hierarchy 1 fdir_lane_select*
select -assert-mod-count 10 fdir_lane_select*
