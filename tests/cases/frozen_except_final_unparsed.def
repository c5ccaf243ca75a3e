VERSION 5.8 ;
DESIGN top ;
COMPONENTS 5 ;
    - u_a\/x1 BUFx3_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - u_a\/x2 AND2x4_ASAP7_75t_R + PLACED 1108 0 N ;
    - u_a\/r\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - u_b\/x3 INVx1_ASAP7_75t_R
      + PLACED ( 2000 0 ) FS ;
    - hold1 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
