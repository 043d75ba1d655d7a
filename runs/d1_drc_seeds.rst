DRC sample of release 1.0 (run D1)
==================================

The sign-off command runs its DRC deck on a sample of the die's 325 windows: 65 in a whole run,
and another draw for each ``--seed``. Release 1.0's own run R6 checked its default draw. To widen
the sample, ``signoff run signoff/fosston_vcs.toml --only drc --seed N -j 8`` (seeds 5 and 6 with
``-j 7``) ran in R6's checkout and build folder, on the GDS of commit 3b1c87b, each seed with its
own ``--out``. ``runs/drc_seeds/windows.py`` named each window by the centre of the shapes in its
window GDS and counted the windows that no earlier draw had checked.

====================  =======  ===========  ==========  ========================
Run                   Windows  New windows  Violations  Stock-class markers
                                                        (not judged)
====================  =======  ===========  ==========  ========================
R6 (whole sign-off)   65       65           0           26,234
seed 1                65       36           0           27,165
seed 2                65       25           0           25,758
seed 3                65       12           0           25,402
seed 4                65       10           0           26,752
seed 5                65       10           0           25,584
seed 6                65       4            0           25,772
====================  =======  ===========  ==========  ========================

The seven draws checked 162 distinct windows of 325, each with no marker outside the classes
that stock blocks break too. The draws overlap more with every seed (4 new windows in the
sixth), so further seeds add little, and the other 163 windows were not checked by the deck.
Each draw took 642 to 1,067 s.
