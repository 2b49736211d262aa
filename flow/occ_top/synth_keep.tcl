# Each register that drives a kept flush copy gets a keep of its own, since
# synthesis otherwise merges the seven equal registers into one
select -set flush_copies occ_top/w:flush_*_q %ci1 occ_top/w:* %d
select -assert-count 7 @flush_copies
setattr -set keep 1 @flush_copies
select -clear
