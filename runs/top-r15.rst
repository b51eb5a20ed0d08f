Sample link with a setup allowance (top-r15)
============================================

The flow of top-r14 with one change at the tree stage: the sample link's delay line keeps 0.39 ns more setup than hold in its choice of chain (``SAMPLE_SETUP_ALLOWANCE=0.39``), the shortfall of top-r14's routed chains against their estimate. The chain became nine long cells and one trim cell on each input, in place of nine and two::

    Sample delay: 9 long and 1 trim cells on each of 26 inputs, setup 1.043 ns at slow, hold 0.561 ns at fast (expected 0.578)

On sign-off's extraction, the inputs that were worst in top-r14 keep +0.984 ns of setup at slow (``smp_i[3]``) and +0.588 ns of hold at fast (``smp_i[6]``), from a timing run of the top alone with sign-off's parasitics. The flat check over all 26 inputs was not run.

Sign-off failed setup in the func and bist modes::

    FAIL  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.15819 ns (at least 0), u_deskew_reader.ovf_armed$_DFFE_PN0P_/Q to u_deskew_reader.rd_ptr[1]$_DFFE_PN0P_/D; 2 of 7421 endpoints miss, by 0.2324 ns in all

This is the deskew reader's cross-band path that stood at +0.086 ns in top-r14, with 1.52 ns in buffer stages. The change touched only the sample inputs, but the repair after the tree and after global routing then took other choices, and this path, which runs from one band's registers across the column to another band's read pointer, has too little margin to stand such a change. The allowance is kept in the script with a value of 0 at the top, so that release 2.0's candidate rebuilds unchanged, and ``make -f flow/flow.mk finish LEVEL=cdm_top SAMPLE_SETUP_ALLOWANCE=0.39`` rebuilds this run. The cross-band paths need a placement or a repair of their own before the allowance can be used. The rest of the sign-off run was not read.

Since commit 4402bbd the allowance is 0.39 on main, and the top's ECO runs a second round that repairs this path on sign-off's parasitics of the first round's result (top-r16).
