VERSION 5.8 ;
DESIGN top ;
COMPONENTS 5 ;
    - u_a\/x1 BUFx3_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - u_a\/x2 AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_a\/r\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_b\/x3 INVx1_ASAP7_75t_R
      + PLACED ( 2000 0 ) FS ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3054 0 ) N ;
END COMPONENTS
END DESIGN
