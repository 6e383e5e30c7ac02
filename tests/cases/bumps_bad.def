# Bad case for the bump script: VSS straps stand only half way between the sites, so no VSS pad
# covers a whole VSS strap. Written by hand for the check's rejection test.
VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 136080 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
    + ROUTED M9 2000 + SHAPE STRIPE ( 5312 1000 ) ( 5312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 11562 1000 ) ( 11562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 17812 1000 ) ( 17812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 24062 1000 ) ( 24062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 30312 1000 ) ( 30312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 36562 1000 ) ( 36562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 42812 1000 ) ( 42812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 49062 1000 ) ( 49062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 55312 1000 ) ( 55312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 61562 1000 ) ( 61562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 67812 1000 ) ( 67812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 74062 1000 ) ( 74062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 80312 1000 ) ( 80312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 86562 1000 ) ( 86562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 92812 1000 ) ( 92812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 99062 1000 ) ( 99062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 105312 1000 ) ( 105312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 111562 1000 ) ( 111562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 117812 1000 ) ( 117812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 124062 1000 ) ( 124062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 130312 1000 ) ( 130312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 136562 1000 ) ( 136562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 142812 1000 ) ( 142812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 149062 1000 ) ( 149062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 155312 1000 ) ( 155312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 161562 1000 ) ( 161562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 167812 1000 ) ( 167812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 174062 1000 ) ( 174062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 180312 1000 ) ( 180312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 186562 1000 ) ( 186562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 192812 1000 ) ( 192812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 199062 1000 ) ( 199062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 205312 1000 ) ( 205312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 211562 1000 ) ( 211562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 217812 1000 ) ( 217812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 224062 1000 ) ( 224062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 230312 1000 ) ( 230312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 236562 1000 ) ( 236562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 242812 1000 ) ( 242812 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 249062 1000 ) ( 249062 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 255312 1000 ) ( 255312 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 261562 1000 ) ( 261562 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 267812 1000 ) ( 267812 135080 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 7102 ) ( 269000 7102 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 13352 ) ( 269000 13352 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 19602 ) ( 269000 19602 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 25852 ) ( 269000 25852 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 32102 ) ( 269000 32102 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 38352 ) ( 269000 38352 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 44602 ) ( 269000 44602 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 50852 ) ( 269000 50852 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 57102 ) ( 269000 57102 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 63352 ) ( 269000 63352 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 69602 ) ( 269000 69602 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 75852 ) ( 269000 75852 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 82102 ) ( 269000 82102 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 88352 ) ( 269000 88352 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 94602 ) ( 269000 94602 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 100852 ) ( 269000 100852 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 107102 ) ( 269000 107102 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 113352 ) ( 269000 113352 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 119602 ) ( 269000 119602 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 125852 ) ( 269000 125852 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 132102 ) ( 269000 132102 ) ;
- VSS ( * VSS ) + USE GROUND
    + ROUTED M9 2000 + SHAPE STRIPE ( 35000 1000 ) ( 35000 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 85000 1000 ) ( 85000 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 135000 1000 ) ( 135000 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 185000 1000 ) ( 185000 135080 )
    NEW M9 2000 + SHAPE STRIPE ( 235000 1000 ) ( 235000 135080 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 43040 ) ( 269000 43040 )
    NEW M8 2000 + SHAPE STRIPE ( 1000 93040 ) ( 269000 93040 ) ;
END SPECIALNETS
END DESIGN
