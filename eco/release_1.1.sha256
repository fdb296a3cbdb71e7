25effa4b5fd1c5aa2465aca6ccf93c25596aef55a7dd0162553c0c906e72c03e  build/layout/ipe_final.def
