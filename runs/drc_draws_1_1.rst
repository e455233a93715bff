Window draws of the deck on the release 1.1 layout
==================================================

As for release 1.0 (record "Window draws of the deck on the final layout"), the deck's sample of 51
of the die's 252 windows was widened with four more draws on the layout of the power change (the
whole run of record "Sign-off of the power change", commit ``0c24bb2``), each in its own output
folder::

    signoff run signoff/tjd.toml --only drc --seed N --out build/drc11_seedN     (N = 2 to 5)

The four ran side by side beside the clean-checkout release build, about 26 minutes each.
``scripts/drc_windows.py`` lists the windows of each run by their centre on a 5 um grid::

    build/signoff/tjd: pass, 50 windows (50 not drawn before), 0 judged markers, 31580 stock markers
    build/drc11_seed2: pass, 50 windows (29 not drawn before), 0 judged markers, 31975 stock markers
    build/drc11_seed3: pass, 50 windows (24 not drawn before), 0 judged markers, 32582 stock markers
    build/drc11_seed4: pass, 50 windows (20 not drawn before), 0 judged markers, 31725 stock markers
    build/drc11_seed5: pass, 50 windows (13 not drawn before), 0 judged markers, 32471 stock markers
    union: 136 distinct windows

No draw found a judged marker, so 136 of the 252 windows are known to be clean. The other 116
windows were not checked. The stock markers lie in the 12 or 13 rules that stock blocks also break.
