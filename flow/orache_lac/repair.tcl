# Top post-route repair

# Corner spacing of M2 and M3 in nm for the closing route, on top of the technology's 20 nm.
# The kit's deck flags two M3 line ends on adjacent tracks that the router passes under the
# technology's rule: in run r36 those of req_config_data[186] and scan_enable_484 failed M3.S.6.
# The router reported that pair at 27 nm and not at 25. The partition's closing route keeps the
# technology's rule until its next rebuild, because a change there changes its views and so
# the whole top.
set corner_spacing {M2 27 M3 27}
