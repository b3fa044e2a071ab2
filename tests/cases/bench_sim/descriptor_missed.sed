# the cleanup decoder's clock no longer runs for a descriptor alone, so a descriptor that arrives after the settle
# count has run out meets a stopped clock
s/assign activity = desc_valid | busy | magsgn_busy | buf_release | error;/assign activity = busy | magsgn_busy | buf_release | error;/
