# The four column copies of the broadcast register are equal, and flat synthesis would merge them into one bank.
# The elaborated module names carry their instance paths, so they are found by pattern.
setattr -mod -set keep_hierarchy 1 fdir_broadcast*
select -assert-mod-count 4 fdir_broadcast*
