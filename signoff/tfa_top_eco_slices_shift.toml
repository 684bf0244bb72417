# each ECO'd slice draws its own shift power in the top's shift workload: 20.924 mW in the slice's shift run
# (signoff run signoff/tfa_slice_eco.toml -D workload=shift --only power,ir), where sign-off would otherwise
# take the slice's functional run
[power]
macro_mw.tfa_slice = 20.93
