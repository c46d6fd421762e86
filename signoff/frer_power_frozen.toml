# ==============================================================================
# frer_power_frozen.toml - Cells the power ECO takes out or resizes
# ==============================================================================

# Written by flow/scripts/eco_frozen.py --power from the release 1.2 DEF and
# the power ECO's DEF (make power-frozen); sign-off's rebuilt check holds it
# equal to a fresh copy.

[frozen]
start  = "build/functional_eco/layout/frer.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO takes out hold cells that no hold check needs and gives combinational cells and buffers with spare setup slack a smaller size in place, which keeps their places. Every other cell keeps its place and master, and the trees their cells."
# 8855 cells resized in place, not listed
except = [
  # 837 cells taken out
  "hold44356",
  "hold44358",
  "hold44359",
  "hold44361",
  "hold44362",
  "hold44364",
  "hold44367",
  "hold44370",
  "hold44372",
  "hold44373",
  "hold44375",
  "hold44377",
  "hold44380",
  "hold44382",
  "hold44384",
  "hold44386",
  "hold44389",
  "hold44393",
  "hold44395",
  "hold44398",
  "hold44400",
  "hold44401",
  "hold44402",
  "hold44403",
  "hold44406",
  "hold44409",
  "hold44410",
  "hold44411",
  "hold44414",
  "hold44415",
  "hold44418",
  "hold44422",
  "hold44424",
  "hold44429",
  "hold44432",
  "hold44433",
  "hold44436",
  "hold44439",
  "hold44442",
  "hold44445",
  "hold44448",
  "hold44451",
  "hold44452",
  "hold44453",
  "hold44454",
  "hold44455",
  "hold44456",
  "hold44457",
  "hold44460",
  "hold44465",
  "hold44466",
  "hold44467",
  "hold44468",
  "hold44471",
  "hold44474",
  "hold44475",
  "hold44480",
  "hold44483",
  "hold44486",
  "hold44489",
  "hold44492",
  "hold44493",
  "hold44494",
  "hold44495",
  "hold44498",
  "hold44501",
  "hold44504",
  "hold44507",
  "hold44510",
  "hold44513",
  "hold44516",
  "hold44517",
  "hold44518",
  "hold44519",
  "hold44520",
  "hold44521",
  "hold44522",
  "hold44525",
  "hold44528",
  "hold44531",
  "hold44534",
  "hold44537",
  "hold44540",
  "hold44543",
  "hold44544",
  "hold44545",
  "hold44546",
  "hold44547",
  "hold44549",
  "hold44552",
  "hold44555",
  "hold44558",
  "hold44561",
  "hold44562",
  "hold44563",
  "hold44564",
  "hold44565",
  "hold44566",
  "hold44567",
  "hold44570",
  "hold44573",
  "hold44574",
  "hold44575",
  "hold44576",
  "hold44579",
  "hold44582",
  "hold44585",
  "hold44587",
  "hold44588",
  "hold44591",
  "hold44594",
  "hold44597",
  "hold44600",
  "hold44603",
  "hold44606",
  "hold44609",
  "hold44610",
  "hold44612",
  "hold44614",
  "hold44615",
  "hold44617",
  "hold44618",
  "hold44621",
  "hold44622",
  "hold44624",
  "hold44625",
  "hold44626",
  "hold44627",
  "hold44630",
  "hold44632",
  "hold44633",
  "hold44636",
  "hold44637",
  "hold44639",
  "hold44640",
  "hold44642",
  "hold44645",
  "hold44648",
  "hold44651",
  "hold44654",
  "hold44657",
  "hold44659",
  "hold44660",
  "hold44663",
  "hold44665",
  "hold44666",
  "hold44669",
  "hold44672",
  "hold44673",
  "hold44675",
  "hold44678",
  "hold44681",
  "hold44684",
  "hold44685",
  "hold44687",
  "hold44689",
  "hold44690",
  "hold44692",
  "hold44693",
  "hold44694",
  "hold44696",
  "hold44697",
  "hold44699",
  "hold44704",
  "hold44705",
  "hold44706",
  "hold44708",
  "hold44710",
  "hold44716",
  "hold44717",
  "hold44718",
  "hold44724",
  "hold44725",
  "hold44726",
  "hold44728",
  "hold44729",
  "hold44733",
  "hold44737",
  "hold44738",
  "hold44742",
  "hold44744",
  "hold44749",
  "hold44750",
  "hold44752",
  "hold44754",
  "hold44757",
  "hold44759",
  "hold44760",
  "hold44762",
  "hold44763",
  "hold44767",
  "hold44773",
  "hold44775",
  "hold44778",
  "hold44780",
  "hold44782",
  "hold44783",
  "hold44788",
  "hold44790",
  "hold44793",
  "hold44795",
  "hold44796",
  "hold44800",
  "hold44801",
  "hold44803",
  "hold44804",
  "hold44805",
  "hold44807",
  "hold44808",
  "hold44812",
  "hold44813",
  "hold44814",
  "hold44816",
  "hold44818",
  "hold44821",
  "hold44824",
  "hold44826",
  "hold44828",
  "hold44830",
  "hold44831",
  "hold44834",
  "hold44835",
  "hold44837",
  "hold44838",
  "hold44840",
  "hold44842",
  "hold44843",
  "hold44845",
  "hold44847",
  "hold44849",
  "hold44851",
  "hold44852",
  "hold44853",
  "hold44855",
  "hold44857",
  "hold44860",
  "hold44861",
  "hold44863",
  "hold44865",
  "hold44869",
  "hold44870",
  "hold44871",
  "hold44874",
  "hold44876",
  "hold44881",
  "hold44883",
  "hold44885",
  "hold44887",
  "hold44890",
  "hold44891",
  "hold44893",
  "hold44896",
  "hold44899",
  "hold44901",
  "hold44903",
  "hold44905",
  "hold44906",
  "hold44908",
  "hold44911",
  "hold44912",
  "hold44913",
  "hold44915",
  "hold44918",
  "hold44919",
  "hold44922",
  "hold44924",
  "hold44926",
  "hold44927",
  "hold44929",
  "hold44931",
  "hold44935",
  "hold44938",
  "hold44940",
  "hold44942",
  "hold44947",
  "hold44948",
  "hold44950",
  "hold44953",
  "hold44955",
  "hold44958",
  "hold44961",
  "hold44964",
  "hold44972",
  "hold44979",
  "hold44986",
  "hold45017",
  "hold45018",
  "hold45019",
  "hold45020",
  "hold45021",
  "hold45022",
  "hold45023",
  "hold45024",
  "hold45025",
  "hold45026",
  "hold45027",
  "hold45028",
  "hold45029",
  "hold45030",
  "hold45031",
  "hold45032",
  "hold45033",
  "hold45034",
  "hold45037",
  "hold45040",
  "hold45043",
  "hold45046",
  "hold45049",
  "hold45052",
  "hold45055",
  "hold45058",
  "hold45061",
  "hold45064",
  "hold45067",
  "hold45071",
  "hold45073",
  "hold45076",
  "hold45079",
  "hold45084",
  "hold45086",
  "hold45088",
  "hold45111",
  "hold45203",
  "hold45205",
  "hold45208",
  "hold45212",
  "hold45213",
  "hold45214",
  "hold45215",
  "hold45216",
  "hold45217",
  "hold45218",
  "hold45220",
  "hold45223",
  "hold45225",
  "hold45227",
  "hold45230",
  "hold45231",
  "hold45232",
  "hold45233",
  "hold45234",
  "hold45236",
  "hold45237",
  "hold45238",
  "hold45239",
  "hold45240",
  "hold45241",
  "hold45242",
  "hold45243",
  "hold45244",
  "hold45246",
  "hold45247",
  "hold45249",
  "hold45250",
  "hold45252",
  "hold45253",
  "hold45254",
  "hold45255",
  "hold45256",
  "hold45257",
  "hold45258",
  "hold45259",
  "hold45260",
  "hold45261",
  "hold45262",
  "hold45263",
  "hold45264",
  "hold45265",
  "hold45266",
  "hold45268",
  "hold45269",
  "hold45270",
  "hold45272",
  "hold45273",
  "hold45274",
  "hold45277",
  "hold45278",
  "hold45279",
  "hold45280",
  "hold45281",
  "hold45282",
  "hold45283",
  "hold45284",
  "hold45285",
  "hold45286",
  "hold45287",
  "hold45288",
  "hold45289",
  "hold45290",
  "hold45291",
  "hold45292",
  "hold45293",
  "hold45294",
  "hold45295",
  "hold45297",
  "hold45298",
  "hold45299",
  "hold45300",
  "hold45301",
  "hold45302",
  "hold45303",
  "hold45304",
  "hold45305",
  "hold45306",
  "hold45307",
  "hold45308",
  "hold45309",
  "hold45310",
  "hold45312",
  "hold45314",
  "hold45315",
  "hold45316",
  "hold45317",
  "hold45318",
  "hold45320",
  "hold45322",
  "hold45323",
  "hold45324",
  "hold45326",
  "hold45327",
  "hold45328",
  "hold45329",
  "hold45330",
  "hold45331",
  "hold45332",
  "hold45333",
  "hold45334",
  "hold45335",
  "hold45337",
  "hold45338",
  "hold45339",
  "hold45342",
  "hold45343",
  "hold45344",
  "hold45345",
  "hold45346",
  "hold45348",
  "hold45349",
  "hold45350",
  "hold45351",
  "hold45352",
  "hold45353",
  "hold45354",
  "hold45355",
  "hold45356",
  "hold45357",
  "hold45358",
  "hold45359",
  "hold45360",
  "hold45361",
  "hold45362",
  "hold45364",
  "hold45365",
  "hold45366",
  "hold45367",
  "hold45368",
  "hold45369",
  "hold45370",
  "hold45371",
  "hold45372",
  "hold45373",
  "hold45374",
  "hold45375",
  "hold45376",
  "hold45379",
  "hold45380",
  "hold45382",
  "hold45384",
  "hold45385",
  "hold45387",
  "hold45388",
  "hold45389",
  "hold45391",
  "hold45392",
  "hold45393",
  "hold45395",
  "hold45396",
  "hold45398",
  "hold45399",
  "hold45400",
  "hold45401",
  "hold45402",
  "hold45403",
  "hold45405",
  "hold45406",
  "hold45407",
  "hold45408",
  "hold45409",
  "hold45410",
  "hold45411",
  "hold45412",
  "hold45413",
  "hold45414",
  "hold45415",
  "hold45416",
  "hold45417",
  "hold45418",
  "hold45420",
  "hold45421",
  "hold45422",
  "hold45423",
  "hold45424",
  "hold45425",
  "hold45426",
  "hold45427",
  "hold45428",
  "hold45429",
  "hold45430",
  "hold45431",
  "hold45432",
  "hold45433",
  "hold45434",
  "hold45436",
  "hold45437",
  "hold45438",
  "hold45439",
  "hold45440",
  "hold45441",
  "hold45442",
  "hold45443",
  "hold45444",
  "hold45445",
  "hold45446",
  "hold45447",
  "hold45449",
  "hold45450",
  "hold45451",
  "hold45452",
  "hold45453",
  "hold45454",
  "hold45455",
  "hold45456",
  "hold45457",
  "hold45458",
  "hold45459",
  "hold45460",
  "hold45461",
  "hold45462",
  "hold45463",
  "hold45464",
  "hold45465",
  "hold45468",
  "hold45470",
  "hold45471",
  "hold45472",
  "hold45473",
  "hold45474",
  "hold45475",
  "hold45476",
  "hold45477",
  "hold45478",
  "hold45479",
  "hold45480",
  "hold45482",
  "hold45483",
  "hold45484",
  "hold45485",
  "hold45486",
  "hold45487",
  "hold45488",
  "hold45489",
  "hold45490",
  "hold45491",
  "hold45492",
  "hold45493",
  "hold45494",
  "hold45495",
  "hold45496",
  "hold45497",
  "hold45498",
  "hold45499",
  "hold45500",
  "hold45501",
  "hold45502",
  "hold45503",
  "hold45505",
  "hold45506",
  "hold45507",
  "hold45508",
  "hold45509",
  "hold45510",
  "hold45511",
  "hold45512",
  "hold45513",
  "hold45514",
  "hold45515",
  "hold45516",
  "hold45517",
  "hold45518",
  "hold45519",
  "hold45520",
  "hold45521",
  "hold45524",
  "hold45525",
  "hold45526",
  "hold45527",
  "hold45528",
  "hold45529",
  "hold45530",
  "hold45531",
  "hold45532",
  "hold45533",
  "hold45534",
  "hold45535",
  "hold45537",
  "hold45910",
  "hold45911",
  "hold45913",
  "hold45914",
  "hold45916",
  "hold45917",
  "hold45919",
  "hold45920",
  "hold45925",
  "hold45943",
  "hold45944",
  "hold45945",
  "hold45946",
  "hold45947",
  "hold45948",
  "hold45949",
  "hold45950",
  "hold45951",
  "hold45952",
  "hold45953",
  "hold45954",
  "hold45956",
  "hold45958",
  "hold45960",
  "hold45961",
  "hold45962",
  "hold45963",
  "hold45964",
  "hold45965",
  "hold45966",
  "hold45967",
  "hold45968",
  "hold45969",
  "hold45970",
  "hold45971",
  "hold45972",
  "hold45973",
  "hold45974",
  "hold45975",
  "hold45976",
  "hold45977",
  "hold45978",
  "hold45979",
  "hold45980",
  "hold45981",
  "hold45982",
  "hold45983",
  "hold45984",
  "hold45985",
  "hold45986",
  "hold45987",
  "hold45988",
  "hold45989",
  "hold45990",
  "hold45991",
  "hold45992",
  "hold45993",
  "hold45994",
  "hold45995",
  "hold45996",
  "hold45997",
  "hold45998",
  "hold45999",
  "hold46000",
  "hold46002",
  "hold46003",
  "hold46004",
  "hold46005",
  "hold46006",
  "hold46007",
  "hold46008",
  "hold46009",
  "hold46010",
  "hold46011",
  "hold46012",
  "hold46013",
  "hold46015",
  "hold46016",
  "hold46017",
  "hold46018",
  "hold46019",
  "hold46020",
  "hold46021",
  "hold46022",
  "hold46023",
  "hold46024",
  "hold46025",
  "hold46026",
  "hold46027",
  "hold46028",
  "hold46029",
  "hold46030",
  "hold46031",
  "hold46032",
  "hold46033",
  "hold46034",
  "hold46035",
  "hold46036",
  "hold46037",
  "hold46038",
  "hold46039",
  "hold46040",
  "hold46041",
  "hold46042",
  "hold46043",
  "hold46044",
  "hold46045",
  "hold46046",
  "hold46047",
  "hold46048",
  "hold46049",
  "hold46050",
  "hold46051",
  "hold46052",
  "hold46053",
  "hold46054",
  "hold46055",
  "hold46056",
  "hold46057",
  "hold46058",
  "hold46059",
  "hold46060",
  "hold46061",
  "hold46062",
  "hold46063",
  "hold46064",
  "hold46065",
  "hold46066",
  "hold46067",
  "hold46068",
  "hold46069",
  "hold46070",
  "hold46071",
  "hold46072",
  "hold46073",
  "hold46074",
  "hold46075",
  "hold46076",
  "hold46077",
  "hold46078",
  "hold46079",
  "hold46080",
  "hold46081",
  "hold46082",
  "hold46083",
  "hold46084",
  "hold46085",
  "hold46086",
  "hold46087",
  "hold46088",
  "hold46089",
  "hold46090",
  "hold46091",
  "hold46092",
  "hold46093",
  "hold46094",
  "hold46095",
  "hold46096",
  "hold46097",
  "hold46098",
  "hold46099",
  "hold46100",
  "hold46101",
  "hold46102",
  "hold46103",
  "hold46104",
  "hold46106",
  "hold46107",
  "hold46108",
  "hold46109",
  "hold46110",
  "hold46111",
  "hold46112",
  "hold46113",
  "hold46114",
  "hold46115",
  "hold46116",
  "hold46117",
  "hold46118",
  "hold46119",
  "hold46120",
  "hold46121",
  "hold46122",
  "hold46123",
  "hold46124",
  "hold46125",
  "hold46126",
  "hold46127",
  "hold46128",
  "hold46129",
  "hold46130",
  "hold46131",
  "hold46132",
  "hold46133",
  "hold46134",
  "hold46135",
  "hold46136",
  "hold46137",
  "hold46138",
  "hold46139",
  "hold46140",
  "hold46141",
  "hold46142",
  "hold46143",
  "hold46144",
  "hold46145",
  "hold46146",
  "hold46147",
  "hold46148",
  "hold46149",
  "hold46150",
  "hold46151",
  "hold46152",
  "hold46153",
  "hold46154",
  "hold46155",
  "hold46156",
  "hold46157",
  "hold46158",
  "hold46159",
  "hold46160",
  "hold46161",
  "hold49118",
  "hold49119",
  "hold49120",
  "hold49121",
  "hold49159",
  "hold49160",
  "rebuffer1403",
  "rebuffer25596",
  "rebuffer29437",
  "rebuffer34804",
  # 0 cells moved
  # 0 cells tree sinks added or taken out
]
