e740489ab727786865d36d6b4e523e03c864aed5e70f6798314539f87fa01c40  build/flow/results/asap7/mopti_pse/eco/6_final.def
5a402d0541f51010db3f6dfa623f686e653240b35962a82c1974e6b910fc59ee  build/flow_900/results/asap7/mopti_pse/eco/6_final.def
