VERSION 5.8 ;
DESIGN diode_joins ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( g1 A ) ( ANTENNA_EDGE_g1_A A ) ( drv X ) ( g2 A ) ( ANTENNA_EDGE_g2_A A ) ( u_blk din )
      ( ANTENNA_EDGE_u_blk_din A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( 10100 * )
      NEW Metal1 ( 100 200 ) Via1_XY
      NEW Metal1 ( 5100 200 ) Via1_XY
      NEW Metal1 ( 10100 200 ) Via1_XY
      NEW Metal2 ( 10100 200 ) Via2_YX
      NEW Metal3 ( 10100 200 ) Via3_XY
      NEW Metal4 ( 10100 200 ) ( 40100 * )
      NEW Metal1 ( 20100 200 ) Via1_XY
      NEW Metal2 ( 20100 200 ) Via2_YX
      NEW Metal3 ( 20100 200 ) Via3_XY
      NEW Metal3 ( 40100 200 ) Via3_XY
      NEW Metal2 ( 40100 200 ) Via2_YX
      NEW Metal1 ( 40100 200 ) Via1_XY
      NEW Metal4 ( 40100 200 ) ( * 30000 )
      NEW Metal5 ( 40100 30000 ) ( 62100 * )
      NEW Metal4 ( 40100 30000 ) Via4_YX
      NEW Metal3 ( 60100 200 ) ( 62100 * )
      NEW Metal1 ( 62100 200 ) Via1_XY
      NEW Metal2 ( 62100 200 ) Via2_YX
      NEW Metal2 ( 62100 200 ) RECT ( -100 -100 100 100 ) ;
END NETS
END DESIGN
