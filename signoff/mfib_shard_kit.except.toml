# Cells that the kit ECO replaced or resized and legalization then moved,
# by rule and old cell, as the ECO writes them to 5_4_kit_eco_except.toml
[frozen]
except = [
    # four inputs: AOI211x1_ASAP7_75t_L
    "g_way[0].u_way.u_decode._618_",
    "g_way[3].u_way.u_decode._618_",
    "g_way[5].u_way.u_decode._618_",
    "g_way[6].u_way.u_decode._618_",
    "g_way[7].u_way.u_decode._618_",
    "u_access._1197_",
    "u_access.u_hash._1288_",
    "u_access.u_hash._1532_",
    "u_access.u_hash._1684_",
    "u_access.u_hash._1700_",
    "u_access.u_hash._1754_",
    # four inputs: AOI211x1_ASAP7_75t_R
    "u_access._1365_",
    "u_access.u_hash._1018_",
    "u_access.u_hash._1748_",
    # four inputs: AOI211x1_ASAP7_75t_SL
    "u_queue._06105_",
    # next drive: BUFx2_ASAP7_75t_L
    "g_way[1].u_way.u_decode.place3857",
    "g_way[2].u_way.u_sram.place4496",
    "g_way[3].u_way.u_decode.rebuffer5288",
    "g_way[3].u_way.u_decode.rebuffer5289",
    "g_way[3].u_way.u_decode.rebuffer5362",
    "g_way[4].u_way.u_decode.rebuffer5319",
    "g_way[5].u_way.u_decode.place3856",
    "g_way[7].u_way.u_decode.place3852",
    "input138",
    "input140",
    "input143",
    "input146",
    "input148",
    "input156",
    "input157",
    "input159",
    "input161",
    "input162",
    "input165",
    "input167",
    "input168",
    "input169",
    "input171",
    "input173",
    "input174",
    "input175",
    "input176",
    "input177",
    "input178",
    "input179",
    "input180",
    "input184",
    "input189",
    "input190",
    "input194",
    "input195",
    "input198",
    "input199",
    "input204",
    "input210",
    "input212",
    "input213",
    "input220",
    "input221",
    "input222",
    "input228",
    "input233",
    "input234",
    "input235",
    "input236",
    "input238",
    "input240",
    "input252",
    "input258",
    "input259",
    "input260",
    "input262",
    "input263",
    "input264",
    "input265",
    "input268",
    "input271",
    "input272",
    "input273",
    "input276",
    "input279",
    "input280",
    "input282",
    "input285",
    "input286",
    "input287",
    "input288",
    "input290",
    "input292",
    "input294",
    "input295",
    "input296",
    "input297",
    "input299",
    "input301",
    "input302",
    "input304",
    "input305",
    "input306",
    "input308",
    "input310",
    "input313",
    "input314",
    "input315",
    "input318",
    "input326",
    "input327",
    "input329",
    "input330",
    "input331",
    "input332",
    "input333",
    "input336",
    "input338",
    "input339",
    "input340",
    "input342",
    "input343",
    "input344",
    "input345",
    "input347",
    "input348",
    "input349",
    "input350",
    "input351",
    "input361",
    "input363",
    "input365",
    "input368",
    "input370",
    "input371",
    "input374",
    "input377",
    "input378",
    "input380",
    "input381",
    "input382",
    "input388",
    "input389",
    "input390",
    "input391",
    "input392",
    "input397",
    "input398",
    "input399",
    "input400",
    "input407",
    "input408",
    "input413",
    "input414",
    "input416",
    "input417",
    "input419",
    "input420",
    "input423",
    "input424",
    "input425",
    "input426",
    "input428",
    "input429",
    "input430",
    "input431",
    "input432",
    "input434",
    "input435",
    "input438",
    "input439",
    "input440",
    "input441",
    "input445",
    "input449",
    "input450",
    "input451",
    "input453",
    "input454",
    "input455",
    "input456",
    "input458",
    "input460",
    "input464",
    "input465",
    "input469",
    "input477",
    "input480",
    "input481",
    "input483",
    "input486",
    "input488",
    "input492",
    "input496",
    "input497",
    "input501",
    "input504",
    "input505",
    "input506",
    "input507",
    "input508",
    "input509",
    "input510",
    "input515",
    "input516",
    "input522",
    "input523",
    "input526",
    "input527",
    "input528",
    "input531",
    "input533",
    "input535",
    "input537",
    "input542",
    "input543",
    "input547",
    "input548",
    "input549",
    "input552",
    "input553",
    "input556",
    "input558",
    "input559",
    "input564",
    "input565",
    "input566",
    "input567",
    "input568",
    "input574",
    "output593",
    "output596",
    "output601",
    "place3833",
    "place3839",
    "place3840",
    "place3843",
    "place3845",
    "place3848",
    "place3962",
    "place3970",
    "place3974",
    "place3991",
    "place3995",
    "place4003",
    "place4007",
    "place4011",
    "place4019",
    "place4027",
    "place4035",
    "place4043",
    "place4047",
    "place4065",
    "place4072",
    "place4090",
    "place4110",
    "place4117",
    "place4121",
    "place4129",
    "place4147",
    "place4176",
    "place4189",
    "place4193",
    "place4206",
    "place4225",
    "place4284",
    "place4294",
    "place4301",
    "place4339",
    "place4500",
    "place4505",
    "place4532",
    "place4533",
    "place4534",
    "place4609",
    "place4656",
    "place4663",
    "place4678",
    "place4685",
    "place4700",
    "place4702",
    "place4708",
    "place4727",
    "place4729",
    "place4734",
    "place4735",
    "place4736",
    "place4737",
    "place4739",
    "place4747",
    "place4753",
    "place4754",
    "place4755",
    "place4758",
    "place4762",
    "place4764",
    "place4776",
    "place4779",
    "place4787",
    "place4862",
    "place4865",
    "place4984",
    "place4986",
    "place4987",
    "place4988",
    "place4989",
    "place4991",
    "place4997",
    "place5000",
    "place5001",
    "place5002",
    "place5003",
    "place5004",
    "place5005",
    "place5006",
    "place5009",
    "place5012",
    "place5014",
    "place5015",
    "place5016",
    "place5019",
    "place5020",
    "place5021",
    "place5023",
    "place5024",
    "place5025",
    "place5027",
    "place5028",
    "place5030",
    "place5031",
    "place5032",
    "place5034",
    "place5035",
    "place5036",
    "place5038",
    "place5039",
    "place5043",
    "place5045",
    "place5051",
    "place5053",
    "place5056",
    "place5057",
    "place5061",
    "place5062",
    "place5064",
    "place5066",
    "place5068",
    "place5072",
    "place5076",
    "place5077",
    "place5079",
    "place5081",
    "place5083",
    "place5084",
    "place5086",
    "place5088",
    "place5089",
    "place5090",
    "place5091",
    "place5092",
    "place5093",
    "place5094",
    "place5100",
    "place5102",
    "place5105",
    "place5116",
    "place5123",
    "place5133",
    "place5134",
    "place5157",
    "place5226",
    "place5227",
    "place5228",
    "place5229",
    "place5231",
    "place5233",
    "place5234",
    "place5236",
    "place5239",
    "place5242",
    "rebuffer5275",
    "rebuffer5277",
    "rebuffer8915",
    "rebuffer8920",
    "u_access.place4790",
    "u_access.place4837",
    "u_access.place4838",
    "u_access.place4840",
    "u_access.place4841",
    "u_access.place4842",
    "u_access.place4843",
    "u_access.place4844",
    "u_access.place4845",
    "u_access.place4854",
    "u_access.place4977",
    "u_access.place4978",
    "u_access.rebuffer8916",
    "u_access.rebuffer8917",
    "u_access.rebuffer8919",
    "u_access.u_hash.place4568",
    "u_access.u_hash.place4571",
    "u_access.u_hash.place4574",
    "u_access.u_hash.place4584",
    "u_access.u_hash.place4586",
    "u_access.u_hash.place4592",
    "u_access.u_hash.place4599",
    "u_access.u_hash.place4600",
    "u_access.u_hash.place4607",
    "u_access.u_hash.place4608",
    "u_queue.place3866",
    "u_queue.place3876",
    "u_queue.place3879",
    "u_queue.place3904",
    "u_queue.place3908",
    "u_queue.place4360",
    "u_queue.place4369",
    "u_queue.place4375",
    "u_queue.place4376",
    "u_queue.place4385",
    "u_queue.place4389",
    "u_queue.place4396",
    "u_queue.place4398",
    "u_queue.place4410",
    "u_queue.place4428",
    "u_queue.place4475",
    "u_queue.place4477",
    "u_queue.place4481",
    "u_queue.place4484",
    "u_queue.place4492",
    "u_queue.place4494",
    "u_queue.place4521",
    "u_queue.place4558",
    "u_queue.place4613",
    "u_queue.place4623",
    "u_queue.place4625",
    "u_queue.place4626",
    "u_queue.place4631",
    "u_queue.place4632",
    "u_queue.place4633",
    "u_queue.place4634",
    "u_queue.place4637",
    "u_queue.place4638",
    "u_queue.place4639",
    "u_queue.place4640",
    "u_queue.place4641",
    "u_queue.place4642",
    "u_queue.place4643",
    "u_queue.place4648",
    "u_queue.place4649",
    "u_queue.place4791",
    "u_queue.place4794",
    "u_queue.place4795",
    "u_queue.place4796",
    "u_queue.place4797",
    "u_queue.place4801",
    "u_queue.place4805",
    "u_queue.place4806",
    "u_queue.place4807",
    "u_queue.place4809",
    "u_queue.place4810",
    "u_queue.place4812",
    "u_queue.place4813",
    "u_queue.place4815",
    "u_queue.place4816",
    "u_queue.place4820",
    "u_queue.place4821",
    "u_queue.place4822",
    "u_queue.place4823",
    "u_queue.place4824",
    "u_queue.place4826",
    "u_queue.place4831",
    "u_queue.place4832",
    "u_queue.place4833",
    "u_queue.place4867",
    "u_queue.place4868",
    "u_queue.place4869",
    "u_queue.place4870",
    "u_queue.place4871",
    "u_queue.place4876",
    "u_queue.place4882",
    "u_queue.place4883",
    "u_queue.place4886",
    "u_queue.place4888",
    "u_queue.place4893",
    "u_queue.place4895",
    "u_queue.place4897",
    "u_queue.place4899",
    "u_queue.place4900",
    "u_queue.place4901",
    "u_queue.place4902",
    "u_queue.place4904",
    "u_queue.place4906",
    "u_queue.place4907",
    "u_queue.place4908",
    "u_queue.place4910",
    "u_queue.place4911",
    "u_queue.place4914",
    "u_queue.place4917",
    "u_queue.place4921",
    "u_queue.place4922",
    "u_queue.place4923",
    "u_queue.place4925",
    "u_queue.place4926",
    "u_queue.place4927",
    "u_queue.place4928",
    "u_queue.place4929",
    "u_queue.place4932",
    "u_queue.place4934",
    "u_queue.place4935",
    "u_queue.place4936",
    "u_queue.place4938",
    "u_queue.place4941",
    "u_queue.place4943",
    "u_queue.place4945",
    "u_queue.place4949",
    "u_queue.place4950",
    "u_queue.place4951",
    "u_queue.place4955",
    "u_queue.place4956",
    "u_queue.place4958",
    "u_queue.place5140",
    "u_queue.place5146",
    "u_queue.place5155",
    "u_queue.place5156",
    "u_queue.place5159",
    "u_queue.place5161",
    "u_queue.place5164",
    "u_queue.place5167",
    "u_queue.place5168",
    "u_queue.place5170",
    "u_queue.place5172",
    "u_queue.place5174",
    "u_queue.place5175",
    "u_queue.place5176",
    "u_queue.place5177",
    "u_queue.place5180",
    "u_queue.place5181",
    "u_queue.place5183",
    "u_queue.place5185",
    "u_queue.place5187",
    "u_queue.place5189",
    "u_queue.place5191",
    "u_queue.place5192",
    "u_queue.place5194",
    "u_queue.place5195",
    "u_queue.place5197",
    "u_queue.place5198",
    "u_queue.place5201",
    "u_queue.place5202",
    "u_queue.place5203",
    "u_queue.place5206",
    "u_queue.place5207",
    "u_queue.place5210",
    "u_queue.place5212",
    "u_queue.place5213",
    "u_queue.place5218",
    "u_queue.place5220",
    "u_queue.place5222",
    "u_queue.place5241",
    "u_queue.place5244",
    # next drive: BUFx2_ASAP7_75t_R
    "clkload101",
    "clkload104",
    "clkload116",
    "clkload176",
    "clkload32",
    "clkload33",
    "clkload49",
    "clkload73",
    "clkload88",
    "clkload89",
    "g_way[3].u_way.u_sram.hold5487",
    "g_way[3].u_way.u_sram.hold6412",
    "g_way[3].u_way.u_sram.hold7334",
    "g_way[3].u_way.u_sram.hold7942",
    "g_way[4].u_way.u_sram.hold5940",
    "g_way[4].u_way.u_sram.hold6180",
    "g_way[4].u_way.u_sram.hold6301",
    "g_way[4].u_way.u_sram.hold6391",
    "g_way[4].u_way.u_sram.hold7050",
    "hold5435",
    "hold5437",
    "hold5440",
    "hold5441",
    "hold5443",
    "hold5444",
    "hold5446",
    "hold5447",
    "hold5449",
    "hold5450",
    "hold5452",
    "hold5453",
    "hold5454",
    "hold5457",
    "hold5459",
    "hold5460",
    "hold5461",
    "hold5462",
    "hold5463",
    "hold5464",
    "hold5466",
    "hold5467",
    "hold5468",
    "hold5469",
    "hold5470",
    "hold5471",
    "hold5472",
    "hold5474",
    "hold5475",
    "hold5476",
    "hold5477",
    "hold5478",
    "hold5479",
    "hold5480",
    "hold5482",
    "hold5483",
    "hold5484",
    "hold5486",
    "hold5488",
    "hold5489",
    "hold5490",
    "hold5491",
    "hold5492",
    "hold5493",
    "hold5494",
    "hold5495",
    "hold5496",
    "hold5499",
    "hold5500",
    "hold5501",
    "hold5502",
    "hold5503",
    "hold5504",
    "hold5505",
    "hold5506",
    "hold5508",
    "hold5509",
    "hold5510",
    "hold5512",
    "hold5513",
    "hold5514",
    "hold5515",
    "hold5517",
    "hold5518",
    "hold5520",
    "hold5521",
    "hold5524",
    "hold5527",
    "hold5529",
    "hold5530",
    "hold5531",
    "hold5532",
    "hold5533",
    "hold5534",
    "hold5537",
    "hold5539",
    "hold5540",
    "hold5541",
    "hold5542",
    "hold5545",
    "hold5546",
    "hold5547",
    "hold5549",
    "hold5554",
    "hold5564",
    "hold5565",
    "hold5566",
    "hold5567",
    "hold5568",
    "hold5570",
    "hold5575",
    "hold5577",
    "hold5582",
    "hold5584",
    "hold5588",
    "hold5589",
    "hold5590",
    "hold5592",
    "hold5598",
    "hold5600",
    "hold5607",
    "hold5610",
    "hold5612",
    "hold5614",
    "hold5615",
    "hold5620",
    "hold5621",
    "hold5622",
    "hold5624",
    "hold5628",
    "hold5629",
    "hold5631",
    "hold5633",
    "hold5634",
    "hold5636",
    "hold5638",
    "hold5640",
    "hold5643",
    "hold5644",
    "hold5646",
    "hold5650",
    "hold5651",
    "hold5656",
    "hold5658",
    "hold5660",
    "hold5662",
    "hold5664",
    "hold5666",
    "hold5668",
    "hold5670",
    "hold5672",
    "hold5674",
    "hold5676",
    "hold5678",
    "hold5681",
    "hold5686",
    "hold5689",
    "hold5691",
    "hold5692",
    "hold5694",
    "hold5696",
    "hold5698",
    "hold5703",
    "hold5704",
    "hold5709",
    "hold5711",
    "hold5714",
    "hold5716",
    "hold5722",
    "hold5723",
    "hold5724",
    "hold5725",
    "hold5727",
    "hold5729",
    "hold5731",
    "hold5736",
    "hold5740",
    "hold5742",
    "hold5743",
    "hold5746",
    "hold5749",
    "hold5750",
    "hold5755",
    "hold5758",
    "hold5761",
    "hold5763",
    "hold5764",
    "hold5767",
    "hold5771",
    "hold5772",
    "hold5777",
    "hold5778",
    "hold5779",
    "hold5780",
    "hold5781",
    "hold5782",
    "hold5785",
    "hold5788",
    "hold5789",
    "hold5792",
    "hold5798",
    "hold5801",
    "hold5803",
    "hold5811",
    "hold5814",
    "hold5815",
    "hold5817",
    "hold5819",
    "hold5820",
    "hold5822",
    "hold5825",
    "hold5827",
    "hold5829",
    "hold5836",
    "hold5839",
    "hold5841",
    "hold5843",
    "hold5846",
    "hold5847",
    "hold5849",
    "hold5853",
    "hold5855",
    "hold5856",
    "hold5858",
    "hold5860",
    "hold5864",
    "hold5867",
    "hold5870",
    "hold5872",
    "hold5874",
    "hold5876",
    "hold5881",
    "hold5882",
    "hold5883",
    "hold5885",
    "hold5887",
    "hold5890",
    "hold5894",
    "hold5900",
    "hold5901",
    "hold5902",
    "hold5905",
    "hold5906",
    "hold5908",
    "hold5911",
    "hold5913",
    "hold5914",
    "hold5915",
    "hold5916",
    "hold5917",
    "hold5920",
    "hold5925",
    "hold5926",
    "hold5927",
    "hold5931",
    "hold5932",
    "hold5935",
    "hold5944",
    "hold5945",
    "hold5947",
    "hold5949",
    "hold5951",
    "hold5954",
    "hold5955",
    "hold5956",
    "hold5957",
    "hold5958",
    "hold5961",
    "hold5963",
    "hold5967",
    "hold5969",
    "hold5970",
    "hold5974",
    "hold5976",
    "hold5977",
    "hold5978",
    "hold5980",
    "hold5981",
    "hold5984",
    "hold5988",
    "hold5995",
    "hold5997",
    "hold6003",
    "hold6005",
    "hold6009",
    "hold6011",
    "hold6012",
    "hold6013",
    "hold6014",
    "hold6016",
    "hold6017",
    "hold6021",
    "hold6022",
    "hold6023",
    "hold6026",
    "hold6030",
    "hold6034",
    "hold6035",
    "hold6038",
    "hold6041",
    "hold6044",
    "hold6046",
    "hold6048",
    "hold6052",
    "hold6053",
    "hold6055",
    "hold6057",
    "hold6058",
    "hold6059",
    "hold6061",
    "hold6062",
    "hold6064",
    "hold6065",
    "hold6067",
    "hold6069",
    "hold6075",
    "hold6076",
    "hold6084",
    "hold6087",
    "hold6088",
    "hold6091",
    "hold6092",
    "hold6093",
    "hold6095",
    "hold6096",
    "hold6101",
    "hold6102",
    "hold6103",
    "hold6110",
    "hold6115",
    "hold6116",
    "hold6124",
    "hold6129",
    "hold6139",
    "hold6140",
    "hold6144",
    "hold6146",
    "hold6147",
    "hold6148",
    "hold6151",
    "hold6152",
    "hold6154",
    "hold6155",
    "hold6156",
    "hold6163",
    "hold6164",
    "hold6168",
    "hold6171",
    "hold6172",
    "hold6173",
    "hold6174",
    "hold6177",
    "hold6181",
    "hold6182",
    "hold6188",
    "hold6190",
    "hold6194",
    "hold6195",
    "hold6196",
    "hold6197",
    "hold6198",
    "hold6200",
    "hold6202",
    "hold6205",
    "hold6216",
    "hold6218",
    "hold6219",
    "hold6220",
    "hold6221",
    "hold6222",
    "hold6226",
    "hold6233",
    "hold6237",
    "hold6238",
    "hold6239",
    "hold6241",
    "hold6242",
    "hold6243",
    "hold6246",
    "hold6250",
    "hold6251",
    "hold6252",
    "hold6255",
    "hold6257",
    "hold6258",
    "hold6261",
    "hold6262",
    "hold6263",
    "hold6264",
    "hold6265",
    "hold6268",
    "hold6272",
    "hold6273",
    "hold6274",
    "hold6276",
    "hold6277",
    "hold6279",
    "hold6280",
    "hold6281",
    "hold6286",
    "hold6287",
    "hold6289",
    "hold6290",
    "hold6291",
    "hold6292",
    "hold6294",
    "hold6295",
    "hold6303",
    "hold6304",
    "hold6305",
    "hold6307",
    "hold6310",
    "hold6311",
    "hold6312",
    "hold6319",
    "hold6322",
    "hold6323",
    "hold6327",
    "hold6328",
    "hold6329",
    "hold6330",
    "hold6332",
    "hold6334",
    "hold6335",
    "hold6336",
    "hold6337",
    "hold6341",
    "hold6342",
    "hold6344",
    "hold6347",
    "hold6348",
    "hold6349",
    "hold6351",
    "hold6353",
    "hold6354",
    "hold6359",
    "hold6360",
    "hold6361",
    "hold6363",
    "hold6366",
    "hold6367",
    "hold6368",
    "hold6372",
    "hold6373",
    "hold6375",
    "hold6378",
    "hold6379",
    "hold6381",
    "hold6383",
    "hold6385",
    "hold6386",
    "hold6387",
    "hold6388",
    "hold6392",
    "hold6396",
    "hold6397",
    "hold6400",
    "hold6406",
    "hold6408",
    "hold6414",
    "hold6419",
    "hold6420",
    "hold6421",
    "hold6422",
    "hold6423",
    "hold6424",
    "hold6425",
    "hold6427",
    "hold6429",
    "hold6430",
    "hold6431",
    "hold6432",
    "hold6433",
    "hold6434",
    "hold6435",
    "hold6437",
    "hold6439",
    "hold6440",
    "hold6442",
    "hold6443",
    "hold6446",
    "hold6448",
    "hold6450",
    "hold6453",
    "hold6454",
    "hold6468",
    "hold6469",
    "hold6470",
    "hold6476",
    "hold6479",
    "hold6480",
    "hold6485",
    "hold6486",
    "hold6490",
    "hold6492",
    "hold6493",
    "hold6494",
    "hold6495",
    "hold6496",
    "hold6497",
    "hold6498",
    "hold6499",
    "hold6500",
    "hold6501",
    "hold6502",
    "hold6504",
    "hold6507",
    "hold6508",
    "hold6510",
    "hold6513",
    "hold6517",
    "hold6519",
    "hold6521",
    "hold6522",
    "hold6523",
    "hold6524",
    "hold6526",
    "hold6529",
    "hold6531",
    "hold6534",
    "hold6537",
    "hold6538",
    "hold6541",
    "hold6542",
    "hold6546",
    "hold6548",
    "hold6549",
    "hold6551",
    "hold6554",
    "hold6556",
    "hold6557",
    "hold6558",
    "hold6566",
    "hold6567",
    "hold6574",
    "hold6577",
    "hold6578",
    "hold6579",
    "hold6581",
    "hold6583",
    "hold6584",
    "hold6586",
    "hold6587",
    "hold6588",
    "hold6590",
    "hold6591",
    "hold6592",
    "hold6593",
    "hold6594",
    "hold6595",
    "hold6597",
    "hold6599",
    "hold6601",
    "hold6602",
    "hold6603",
    "hold6605",
    "hold6606",
    "hold6607",
    "hold6608",
    "hold6609",
    "hold6610",
    "hold6611",
    "hold6613",
    "hold6615",
    "hold6617",
    "hold6618",
    "hold6619",
    "hold6620",
    "hold6621",
    "hold6623",
    "hold6624",
    "hold6625",
    "hold6628",
    "hold6630",
    "hold6638",
    "hold6639",
    "hold6640",
    "hold6641",
    "hold6643",
    "hold6644",
    "hold6645",
    "hold6649",
    "hold6651",
    "hold6652",
    "hold6656",
    "hold6657",
    "hold6660",
    "hold6662",
    "hold6663",
    "hold6666",
    "hold6671",
    "hold6672",
    "hold6675",
    "hold6676",
    "hold6677",
    "hold6679",
    "hold6680",
    "hold6683",
    "hold6685",
    "hold6686",
    "hold6687",
    "hold6688",
    "hold6689",
    "hold6691",
    "hold6694",
    "hold6699",
    "hold6705",
    "hold6706",
    "hold6709",
    "hold6710",
    "hold6714",
    "hold6715",
    "hold6719",
    "hold6720",
    "hold6723",
    "hold6724",
    "hold6725",
    "hold6726",
    "hold6727",
    "hold6728",
    "hold6730",
    "hold6731",
    "hold6733",
    "hold6734",
    "hold6738",
    "hold6740",
    "hold6741",
    "hold6742",
    "hold6744",
    "hold6745",
    "hold6747",
    "hold6748",
    "hold6750",
    "hold6751",
    "hold6752",
    "hold6754",
    "hold6756",
    "hold6757",
    "hold6758",
    "hold6759",
    "hold6760",
    "hold6762",
    "hold6764",
    "hold6766",
    "hold6768",
    "hold6769",
    "hold6770",
    "hold6772",
    "hold6773",
    "hold6774",
    "hold6777",
    "hold6778",
    "hold6781",
    "hold6783",
    "hold6784",
    "hold6785",
    "hold6787",
    "hold6788",
    "hold6790",
    "hold6792",
    "hold6799",
    "hold6800",
    "hold6801",
    "hold6802",
    "hold6803",
    "hold6804",
    "hold6805",
    "hold6808",
    "hold6812",
    "hold6816",
    "hold6817",
    "hold6819",
    "hold6820",
    "hold6823",
    "hold6824",
    "hold6826",
    "hold6829",
    "hold6833",
    "hold6835",
    "hold6836",
    "hold6838",
    "hold6840",
    "hold6841",
    "hold6842",
    "hold6845",
    "hold6847",
    "hold6848",
    "hold6849",
    "hold6850",
    "hold6855",
    "hold6856",
    "hold6857",
    "hold6858",
    "hold6859",
    "hold6862",
    "hold6863",
    "hold6864",
    "hold6865",
    "hold6866",
    "hold6868",
    "hold6869",
    "hold6870",
    "hold6871",
    "hold6872",
    "hold6874",
    "hold6875",
    "hold6876",
    "hold6877",
    "hold6880",
    "hold6883",
    "hold6885",
    "hold6887",
    "hold6889",
    "hold6890",
    "hold6891",
    "hold6892",
    "hold6893",
    "hold6894",
    "hold6897",
    "hold6898",
    "hold6899",
    "hold6900",
    "hold6901",
    "hold6903",
    "hold6905",
    "hold6906",
    "hold6907",
    "hold6911",
    "hold6912",
    "hold6913",
    "hold6914",
    "hold6920",
    "hold6921",
    "hold6922",
    "hold6923",
    "hold6925",
    "hold6927",
    "hold6928",
    "hold6929",
    "hold6932",
    "hold6933",
    "hold6936",
    "hold6938",
    "hold6939",
    "hold6940",
    "hold6941",
    "hold6942",
    "hold6943",
    "hold6946",
    "hold6948",
    "hold6950",
    "hold6952",
    "hold6954",
    "hold6955",
    "hold6957",
    "hold6958",
    "hold6960",
    "hold6963",
    "hold6968",
    "hold6969",
    "hold6970",
    "hold6972",
    "hold6973",
    "hold6974",
    "hold6975",
    "hold6977",
    "hold6978",
    "hold6979",
    "hold6980",
    "hold6984",
    "hold6987",
    "hold6989",
    "hold6990",
    "hold6991",
    "hold6992",
    "hold6993",
    "hold6996",
    "hold7000",
    "hold7001",
    "hold7003",
    "hold7004",
    "hold7006",
    "hold7007",
    "hold7010",
    "hold7011",
    "hold7015",
    "hold7016",
    "hold7018",
    "hold7019",
    "hold7020",
    "hold7022",
    "hold7023",
    "hold7025",
    "hold7027",
    "hold7028",
    "hold7029",
    "hold7032",
    "hold7034",
    "hold7035",
    "hold7037",
    "hold7038",
    "hold7039",
    "hold7041",
    "hold7042",
    "hold7043",
    "hold7046",
    "hold7052",
    "hold7053",
    "hold7055",
    "hold7056",
    "hold7059",
    "hold7061",
    "hold7062",
    "hold7063",
    "hold7065",
    "hold7066",
    "hold7070",
    "hold7071",
    "hold7072",
    "hold7076",
    "hold7078",
    "hold7083",
    "hold7084",
    "hold7087",
    "hold7089",
    "hold7092",
    "hold7094",
    "hold7095",
    "hold7096",
    "hold7100",
    "hold7101",
    "hold7102",
    "hold7103",
    "hold7104",
    "hold7105",
    "hold7108",
    "hold7109",
    "hold7111",
    "hold7113",
    "hold7114",
    "hold7116",
    "hold7117",
    "hold7118",
    "hold7120",
    "hold7121",
    "hold7122",
    "hold7125",
    "hold7126",
    "hold7127",
    "hold7129",
    "hold7130",
    "hold7131",
    "hold7132",
    "hold7133",
    "hold7134",
    "hold7135",
    "hold7139",
    "hold7140",
    "hold7142",
    "hold7147",
    "hold7149",
    "hold7150",
    "hold7151",
    "hold7152",
    "hold7156",
    "hold7157",
    "hold7159",
    "hold7161",
    "hold7164",
    "hold7167",
    "hold7168",
    "hold7169",
    "hold7170",
    "hold7172",
    "hold7173",
    "hold7175",
    "hold7177",
    "hold7181",
    "hold7182",
    "hold7183",
    "hold7185",
    "hold7187",
    "hold7188",
    "hold7190",
    "hold7191",
    "hold7194",
    "hold7195",
    "hold7196",
    "hold7197",
    "hold7200",
    "hold7205",
    "hold7209",
    "hold7211",
    "hold7212",
    "hold7213",
    "hold7216",
    "hold7217",
    "hold7218",
    "hold7221",
    "hold7223",
    "hold7225",
    "hold7227",
    "hold7228",
    "hold7229",
    "hold7232",
    "hold7234",
    "hold7235",
    "hold7236",
    "hold7237",
    "hold7240",
    "hold7250",
    "hold7252",
    "hold7253",
    "hold7255",
    "hold7256",
    "hold7258",
    "hold7259",
    "hold7265",
    "hold7266",
    "hold7267",
    "hold7268",
    "hold7269",
    "hold7271",
    "hold7273",
    "hold7274",
    "hold7275",
    "hold7276",
    "hold7278",
    "hold7279",
    "hold7280",
    "hold7281",
    "hold7282",
    "hold7284",
    "hold7285",
    "hold7286",
    "hold7288",
    "hold7289",
    "hold7290",
    "hold7291",
    "hold7292",
    "hold7298",
    "hold7299",
    "hold7301",
    "hold7302",
    "hold7306",
    "hold7310",
    "hold7311",
    "hold7312",
    "hold7313",
    "hold7314",
    "hold7315",
    "hold7316",
    "hold7318",
    "hold7320",
    "hold7321",
    "hold7322",
    "hold7323",
    "hold7327",
    "hold7330",
    "hold7331",
    "hold7332",
    "hold7336",
    "hold7337",
    "hold7338",
    "hold7339",
    "hold7340",
    "hold7341",
    "hold7345",
    "hold7350",
    "hold7352",
    "hold7353",
    "hold7354",
    "hold7355",
    "hold7357",
    "hold7360",
    "hold7361",
    "hold7366",
    "hold7367",
    "hold7369",
    "hold7370",
    "hold7373",
    "hold7374",
    "hold7375",
    "hold7376",
    "hold7377",
    "hold7378",
    "hold7383",
    "hold7386",
    "hold7387",
    "hold7391",
    "hold7396",
    "hold7397",
    "hold7399",
    "hold7400",
    "hold7401",
    "hold7402",
    "hold7404",
    "hold7405",
    "hold7406",
    "hold7410",
    "hold7411",
    "hold7413",
    "hold7414",
    "hold7420",
    "hold7423",
    "hold7424",
    "hold7425",
    "hold7426",
    "hold7427",
    "hold7428",
    "hold7430",
    "hold7433",
    "hold7434",
    "hold7435",
    "hold7437",
    "hold7439",
    "hold7442",
    "hold7443",
    "hold7445",
    "hold7448",
    "hold7450",
    "hold7452",
    "hold7453",
    "hold7455",
    "hold7456",
    "hold7458",
    "hold7459",
    "hold7460",
    "hold7461",
    "hold7462",
    "hold7463",
    "hold7464",
    "hold7466",
    "hold7467",
    "hold7468",
    "hold7469",
    "hold7473",
    "hold7474",
    "hold7477",
    "hold7478",
    "hold7483",
    "hold7484",
    "hold7486",
    "hold7488",
    "hold7490",
    "hold7493",
    "hold7494",
    "hold7496",
    "hold7499",
    "hold7501",
    "hold7502",
    "hold7504",
    "hold7505",
    "hold7507",
    "hold7508",
    "hold7509",
    "hold7511",
    "hold7513",
    "hold7515",
    "hold7519",
    "hold7520",
    "hold7521",
    "hold7523",
    "hold7524",
    "hold7525",
    "hold7526",
    "hold7528",
    "hold7529",
    "hold7533",
    "hold7534",
    "hold7536",
    "hold7537",
    "hold7539",
    "hold7540",
    "hold7541",
    "hold7545",
    "hold7546",
    "hold7548",
    "hold7549",
    "hold7550",
    "hold7551",
    "hold7552",
    "hold7554",
    "hold7556",
    "hold7557",
    "hold7558",
    "hold7559",
    "hold7560",
    "hold7563",
    "hold7565",
    "hold7567",
    "hold7568",
    "hold7571",
    "hold7573",
    "hold7574",
    "hold7577",
    "hold7579",
    "hold7583",
    "hold7584",
    "hold7585",
    "hold7587",
    "hold7588",
    "hold7589",
    "hold7591",
    "hold7592",
    "hold7594",
    "hold7599",
    "hold7600",
    "hold7601",
    "hold7603",
    "hold7604",
    "hold7606",
    "hold7609",
    "hold7611",
    "hold7612",
    "hold7614",
    "hold7617",
    "hold7619",
    "hold7620",
    "hold7622",
    "hold7624",
    "hold7627",
    "hold7630",
    "hold7631",
    "hold7632",
    "hold7634",
    "hold7635",
    "hold7636",
    "hold7637",
    "hold7638",
    "hold7639",
    "hold7640",
    "hold7644",
    "hold7645",
    "hold7646",
    "hold7647",
    "hold7649",
    "hold7652",
    "hold7653",
    "hold7654",
    "hold7655",
    "hold7658",
    "hold7659",
    "hold7662",
    "hold7663",
    "hold7666",
    "hold7668",
    "hold7670",
    "hold7672",
    "hold7673",
    "hold7676",
    "hold7677",
    "hold7678",
    "hold7680",
    "hold7683",
    "hold7687",
    "hold7689",
    "hold7694",
    "hold7698",
    "hold7699",
    "hold7701",
    "hold7704",
    "hold7705",
    "hold7706",
    "hold7707",
    "hold7709",
    "hold7710",
    "hold7711",
    "hold7712",
    "hold7713",
    "hold7714",
    "hold7720",
    "hold7723",
    "hold7724",
    "hold7725",
    "hold7728",
    "hold7729",
    "hold7731",
    "hold7732",
    "hold7733",
    "hold7735",
    "hold7736",
    "hold7738",
    "hold7739",
    "hold7741",
    "hold7742",
    "hold7747",
    "hold7748",
    "hold7749",
    "hold7750",
    "hold7751",
    "hold7752",
    "hold7753",
    "hold7754",
    "hold7755",
    "hold7756",
    "hold7757",
    "hold7760",
    "hold7761",
    "hold7762",
    "hold7763",
    "hold7765",
    "hold7767",
    "hold7768",
    "hold7772",
    "hold7775",
    "hold7779",
    "hold7780",
    "hold7787",
    "hold7788",
    "hold7789",
    "hold7800",
    "hold7810",
    "hold7814",
    "hold7820",
    "hold7821",
    "hold7822",
    "hold7823",
    "hold7828",
    "hold7831",
    "hold7833",
    "hold7838",
    "hold7839",
    "hold7840",
    "hold7842",
    "hold7843",
    "hold7844",
    "hold7848",
    "hold7851",
    "hold7852",
    "hold7854",
    "hold7856",
    "hold7857",
    "hold7858",
    "hold7859",
    "hold7860",
    "hold7862",
    "hold7863",
    "hold7870",
    "hold7872",
    "hold7873",
    "hold7875",
    "hold7878",
    "hold7879",
    "hold7881",
    "hold7885",
    "hold7886",
    "hold7890",
    "hold7892",
    "hold7895",
    "hold7897",
    "hold7899",
    "hold7902",
    "hold7904",
    "hold7909",
    "hold7912",
    "hold7913",
    "hold7914",
    "hold7916",
    "hold7917",
    "hold7920",
    "hold7921",
    "hold7922",
    "hold7923",
    "hold7925",
    "hold7926",
    "hold7932",
    "hold7933",
    "hold7934",
    "hold7935",
    "hold7937",
    "hold7938",
    "hold7943",
    "hold7944",
    "hold7945",
    "hold7947",
    "hold7949",
    "hold7950",
    "hold7955",
    "hold7962",
    "hold7970",
    "hold7971",
    "hold7974",
    "hold7975",
    "hold7977",
    "hold7978",
    "hold7979",
    "hold7980",
    "hold7981",
    "hold7982",
    "hold7984",
    "hold7985",
    "hold7986",
    "hold7988",
    "hold7989",
    "hold7990",
    "hold7991",
    "hold7992",
    "hold7993",
    "hold7994",
    "hold7996",
    "hold7999",
    "hold8000",
    "hold8001",
    "hold8002",
    "hold8003",
    "hold8004",
    "hold8005",
    "hold8007",
    "hold8011",
    "hold8012",
    "hold8014",
    "hold8015",
    "hold8018",
    "hold8023",
    "hold8025",
    "hold8026",
    "hold8027",
    "hold8032",
    "hold8033",
    "hold8035",
    "hold8036",
    "hold8038",
    "hold8041",
    "hold8043",
    "hold8045",
    "hold8049",
    "hold8052",
    "hold8053",
    "hold8057",
    "hold8058",
    "hold8059",
    "hold8062",
    "hold8068",
    "hold8069",
    "hold8072",
    "hold8074",
    "hold8078",
    "hold8079",
    "hold8081",
    "hold8083",
    "hold8084",
    "hold8086",
    "hold8087",
    "hold8088",
    "hold8092",
    "hold8093",
    "hold8095",
    "hold8096",
    "hold8100",
    "hold8104",
    "hold8105",
    "hold8106",
    "hold8108",
    "hold8112",
    "hold8113",
    "hold8116",
    "hold8119",
    "hold8120",
    "hold8124",
    "hold8127",
    "hold8128",
    "hold8129",
    "hold8130",
    "hold8131",
    "hold8133",
    "hold8134",
    "hold8135",
    "hold8138",
    "hold8139",
    "hold8141",
    "hold8143",
    "hold8144",
    "hold8151",
    "hold8158",
    "hold8160",
    "hold8165",
    "hold8166",
    "hold8167",
    "hold8173",
    "hold8174",
    "hold8176",
    "hold8178",
    "hold8180",
    "hold8181",
    "hold8182",
    "hold8183",
    "hold8185",
    "hold8186",
    "hold8187",
    "hold8188",
    "hold8190",
    "hold8192",
    "hold8194",
    "hold8195",
    "hold8196",
    "hold8198",
    "hold8200",
    "hold8205",
    "hold8208",
    "hold8209",
    "hold8210",
    "hold8211",
    "hold8215",
    "hold8216",
    "hold8217",
    "hold8218",
    "hold8219",
    "hold8220",
    "hold8221",
    "hold8223",
    "hold8225",
    "hold8226",
    "hold8227",
    "hold8228",
    "hold8229",
    "hold8230",
    "hold8231",
    "hold8232",
    "hold8234",
    "hold8236",
    "hold8238",
    "hold8239",
    "hold8240",
    "hold8242",
    "hold8243",
    "hold8244",
    "hold8245",
    "hold8246",
    "hold8248",
    "hold8249",
    "hold8251",
    "hold8252",
    "hold8253",
    "hold8255",
    "hold8258",
    "hold8259",
    "hold8260",
    "hold8262",
    "hold8264",
    "hold8265",
    "hold8267",
    "hold8270",
    "hold8271",
    "hold8272",
    "hold8273",
    "hold8274",
    "hold8278",
    "hold8279",
    "hold8281",
    "hold8282",
    "hold8283",
    "hold8284",
    "hold8285",
    "hold8286",
    "hold8287",
    "hold8288",
    "hold8289",
    "hold8290",
    "hold8291",
    "hold8293",
    "hold8294",
    "hold8295",
    "hold8297",
    "hold8298",
    "hold8300",
    "hold8301",
    "hold8302",
    "hold8304",
    "hold8305",
    "hold8306",
    "hold8307",
    "hold8308",
    "hold8309",
    "hold8310",
    "hold8311",
    "hold8315",
    "hold8316",
    "hold8317",
    "hold8318",
    "hold8319",
    "hold8320",
    "hold8321",
    "hold8322",
    "hold8323",
    "hold8324",
    "hold8325",
    "hold8327",
    "hold8328",
    "hold8329",
    "hold8330",
    "hold8331",
    "hold8333",
    "hold8334",
    "hold8335",
    "hold8336",
    "hold8342",
    "hold8343",
    "hold8344",
    "hold8345",
    "hold8347",
    "hold8348",
    "hold8349",
    "hold8350",
    "hold8351",
    "hold8352",
    "hold8353",
    "hold8354",
    "hold8357",
    "hold8358",
    "hold8361",
    "hold8362",
    "hold8365",
    "hold8367",
    "hold8368",
    "hold8369",
    "hold8370",
    "hold8371",
    "hold8373",
    "hold8374",
    "hold8375",
    "hold8376",
    "hold8377",
    "hold8378",
    "hold8379",
    "hold8381",
    "hold8383",
    "hold8384",
    "hold8385",
    "hold8387",
    "hold8388",
    "hold8389",
    "hold8390",
    "hold8391",
    "hold8392",
    "hold8396",
    "hold8397",
    "hold8399",
    "hold8401",
    "hold8403",
    "hold8404",
    "hold8405",
    "hold8408",
    "hold8411",
    "hold8412",
    "hold8413",
    "hold8415",
    "hold8419",
    "hold8420",
    "hold8421",
    "hold8423",
    "hold8424",
    "hold8425",
    "hold8426",
    "hold8427",
    "hold8428",
    "hold8430",
    "hold8432",
    "hold8433",
    "hold8434",
    "hold8436",
    "hold8437",
    "hold8438",
    "hold8440",
    "hold8441",
    "hold8443",
    "hold8445",
    "hold8447",
    "hold8449",
    "hold8450",
    "hold8451",
    "hold8452",
    "hold8453",
    "hold8454",
    "hold8455",
    "hold8456",
    "hold8458",
    "hold8459",
    "hold8460",
    "hold8461",
    "hold8462",
    "hold8466",
    "hold8468",
    "hold8469",
    "hold8470",
    "hold8472",
    "hold8473",
    "hold8474",
    "hold8475",
    "hold8478",
    "hold8479",
    "hold8480",
    "hold8481",
    "hold8482",
    "hold8484",
    "hold8487",
    "hold8488",
    "hold8490",
    "hold8491",
    "hold8492",
    "hold8493",
    "hold8494",
    "hold8496",
    "hold8498",
    "hold8500",
    "hold8502",
    "hold8503",
    "hold8504",
    "hold8508",
    "hold8510",
    "hold8512",
    "hold8513",
    "hold8514",
    "hold8515",
    "hold8516",
    "hold8520",
    "hold8521",
    "hold8523",
    "hold8524",
    "hold8526",
    "hold8527",
    "hold8528",
    "hold8529",
    "hold8531",
    "hold8533",
    "hold8538",
    "hold8540",
    "hold8541",
    "hold8544",
    "hold8546",
    "hold8548",
    "hold8549",
    "hold8551",
    "hold8552",
    "hold8554",
    "hold8555",
    "hold8558",
    "hold8562",
    "hold8563",
    "hold8566",
    "hold8567",
    "hold8568",
    "hold8569",
    "hold8570",
    "hold8571",
    "hold8572",
    "hold8573",
    "hold8575",
    "hold8576",
    "hold8578",
    "hold8581",
    "hold8582",
    "hold8583",
    "hold8584",
    "hold8585",
    "hold8586",
    "hold8587",
    "hold8588",
    "hold8589",
    "hold8590",
    "hold8591",
    "hold8592",
    "hold8593",
    "hold8595",
    "hold8597",
    "hold8598",
    "hold8600",
    "hold8602",
    "hold8603",
    "hold8604",
    "hold8605",
    "hold8606",
    "hold8607",
    "hold8608",
    "hold8610",
    "hold8613",
    "hold8614",
    "hold8615",
    "hold8618",
    "hold8619",
    "hold8620",
    "hold8621",
    "hold8623",
    "hold8624",
    "hold8625",
    "hold8626",
    "hold8628",
    "hold8630",
    "hold8632",
    "hold8637",
    "hold8638",
    "hold8639",
    "hold8640",
    "hold8641",
    "hold8642",
    "hold8643",
    "hold8644",
    "hold8646",
    "hold8647",
    "hold8648",
    "hold8649",
    "hold8650",
    "hold8651",
    "hold8653",
    "hold8654",
    "hold8655",
    "hold8656",
    "hold8657",
    "hold8658",
    "hold8659",
    "hold8661",
    "hold8662",
    "hold8663",
    "hold8664",
    "hold8665",
    "hold8666",
    "hold8668",
    "hold8669",
    "hold8670",
    "hold8671",
    "hold8672",
    "hold8674",
    "hold8677",
    "hold8680",
    "hold8681",
    "hold8683",
    "hold8684",
    "hold8686",
    "hold8690",
    "hold8696",
    "hold8698",
    "hold8700",
    "hold8701",
    "hold8703",
    "hold8704",
    "hold8705",
    "hold8706",
    "hold8708",
    "hold8709",
    "hold8710",
    "hold8711",
    "hold8712",
    "hold8713",
    "hold8716",
    "hold8717",
    "hold8718",
    "hold8719",
    "hold8720",
    "hold8721",
    "hold8723",
    "hold8725",
    "hold8726",
    "hold8729",
    "hold8730",
    "hold8733",
    "hold8734",
    "hold8735",
    "hold8736",
    "hold8737",
    "hold8739",
    "hold8740",
    "hold8742",
    "hold8743",
    "hold8744",
    "hold8745",
    "hold8746",
    "hold8749",
    "hold8750",
    "hold8751",
    "hold8752",
    "hold8753",
    "hold8754",
    "hold8755",
    "hold8757",
    "hold8759",
    "hold8760",
    "hold8761",
    "hold8762",
    "hold8764",
    "hold8765",
    "hold8766",
    "hold8768",
    "hold8770",
    "hold8771",
    "hold8774",
    "hold8775",
    "hold8776",
    "hold8779",
    "hold8781",
    "hold8782",
    "hold8784",
    "hold8785",
    "hold8786",
    "hold8788",
    "hold8790",
    "hold8792",
    "hold8793",
    "hold8794",
    "hold8799",
    "hold8801",
    "hold8802",
    "hold8805",
    "hold8807",
    "hold8808",
    "hold8810",
    "hold8813",
    "hold8815",
    "hold8818",
    "hold8819",
    "hold8821",
    "hold8823",
    "hold8824",
    "hold8825",
    "hold8826",
    "hold8827",
    "hold8828",
    "hold8829",
    "hold8831",
    "hold8832",
    "hold8834",
    "hold8836",
    "hold8837",
    "hold8839",
    "hold8840",
    "hold8841",
    "hold8842",
    "hold8843",
    "hold8844",
    "hold8846",
    "hold8848",
    "hold8849",
    "hold8853",
    "hold8854",
    "hold8855",
    "hold8856",
    "hold8857",
    "hold8859",
    "hold8862",
    "hold8863",
    "hold8864",
    "hold8867",
    "hold8870",
    "hold8872",
    "hold8873",
    "hold8875",
    "hold8876",
    "hold8878",
    "hold8881",
    "hold8882",
    "hold8883",
    "hold8884",
    "hold8885",
    "hold8886",
    "hold8887",
    "hold8888",
    "hold8891",
    "hold8892",
    "hold8893",
    "hold8894",
    "hold8895",
    "hold8896",
    "hold8897",
    "hold8900",
    "hold8901",
    "hold8927",
    "hold8929",
    "hold8930",
    "hold8931",
    "hold8933",
    "hold8935",
    "hold8937",
    "hold8940",
    "hold8941",
    "hold8943",
    "hold8944",
    "hold8945",
    "hold8949",
    "hold8952",
    "hold8954",
    "hold8956",
    "hold8958",
    "hold8959",
    "hold8962",
    "hold8963",
    "hold8964",
    "hold8965",
    "hold8966",
    "hold8968",
    "hold8969",
    "hold8971",
    "hold8972",
    "hold8975",
    "hold8977",
    "hold8979",
    "hold8980",
    "hold8981",
    "hold8984",
    "hold8985",
    "hold8988",
    "hold8992",
    "hold8993",
    "hold8994",
    "hold8996",
    "hold8997",
    "hold8999",
    "hold9000",
    "hold9002",
    "hold9003",
    "hold9004",
    "hold9005",
    "hold9007",
    "hold9010",
    "hold9012",
    "hold9013",
    "hold9014",
    "hold9015",
    "hold9017",
    "hold9019",
    "hold9020",
    "hold9022",
    "hold9024",
    "hold9025",
    "hold9026",
    "hold9028",
    "hold9029",
    "hold9030",
    "hold9031",
    "hold9032",
    "hold9034",
    "hold9035",
    "hold9037",
    "hold9038",
    "hold9041",
    "hold9042",
    "hold9043",
    "hold9045",
    "hold9046",
    "hold9047",
    "hold9051",
    "hold9052",
    "hold9053",
    "hold9055",
    "hold9056",
    "hold9057",
    "hold9058",
    "hold9059",
    "hold9060",
    "hold9065",
    "hold9068",
    "hold9072",
    "hold9075",
    "hold9076",
    "hold9077",
    "hold9078",
    "hold9085",
    "hold9086",
    "hold9087",
    "hold9088",
    "hold9089",
    "hold9091",
    "hold9093",
    "hold9094",
    "hold9096",
    "hold9099",
    "hold9102",
    "hold9103",
    "hold9104",
    "hold9105",
    "hold9106",
    "hold9109",
    "hold9116",
    "hold9122",
    "hold9124",
    "hold9125",
    "hold9126",
    "hold9128",
    "hold9129",
    "hold9131",
    "hold9134",
    "hold9136",
    "hold9137",
    "hold9140",
    "hold9141",
    "hold9143",
    "hold9144",
    "hold9149",
    "hold9150",
    "hold9154",
    "hold9156",
    "hold9157",
    "hold9158",
    "hold9160",
    "hold9161",
    "hold9162",
    "hold9163",
    "hold9165",
    "hold9168",
    "hold9169",
    "hold9172",
    "hold9173",
    "hold9177",
    "hold9178",
    "hold9179",
    "hold9182",
    "hold9184",
    "hold9185",
    "hold9187",
    "hold9190",
    "hold9192",
    "hold9199",
    "u_access.hold5436",
    "u_access.hold5439",
    "u_access.hold5442",
    "u_access.hold5448",
    "u_access.hold5525",
    "u_access.hold5544",
    "u_access.hold5556",
    "u_access.hold5559",
    "u_access.hold5560",
    "u_access.hold5561",
    "u_access.hold5569",
    "u_access.hold5571",
    "u_access.hold5578",
    "u_access.hold5580",
    "u_access.hold5585",
    "u_access.hold5586",
    "u_access.hold5593",
    "u_access.hold5594",
    "u_access.hold5595",
    "u_access.hold5606",
    "u_access.hold5805",
    "u_access.hold5806",
    "u_access.hold5807",
    "u_access.hold5924",
    "u_access.hold5990",
    "u_access.hold5992",
    "u_access.hold6024",
    "u_access.hold6025",
    "u_access.hold6104",
    "u_access.hold6132",
    "u_access.hold6165",
    "u_access.hold6166",
    "u_access.hold6179",
    "u_access.hold6389",
    "u_access.hold6401",
    "u_access.hold6403",
    "u_access.hold6409",
    "u_access.hold6410",
    "u_access.hold6411",
    "u_access.hold6452",
    "u_access.hold6465",
    "u_access.hold6473",
    "u_access.hold6475",
    "u_access.hold6552",
    "u_access.hold6553",
    "u_access.hold6575",
    "u_access.hold6600",
    "u_access.hold6653",
    "u_access.hold6918",
    "u_access.hold6919",
    "u_access.hold6961",
    "u_access.hold6962",
    "u_access.hold7049",
    "u_access.hold7220",
    "u_access.hold7230",
    "u_access.hold7303",
    "u_access.hold7304",
    "u_access.hold7408",
    "u_access.hold7422",
    "u_access.hold7446",
    "u_access.hold7447",
    "u_access.hold7481",
    "u_access.hold7492",
    "u_access.hold7553",
    "u_access.hold7610",
    "u_access.hold7625",
    "u_access.hold7633",
    "u_access.hold7686",
    "u_access.hold7716",
    "u_access.hold7718",
    "u_access.hold7719",
    "u_access.hold7734",
    "u_access.hold7758",
    "u_access.hold7781",
    "u_access.hold7798",
    "u_access.hold7802",
    "u_access.hold7808",
    "u_access.hold7891",
    "u_access.hold7908",
    "u_access.hold7941",
    "u_access.hold7964",
    "u_access.hold8060",
    "u_access.hold8064",
    "u_access.hold8091",
    "u_access.hold8667",
    "u_access.hold8796",
    "u_access.hold8877",
    "u_access.hold8936",
    "u_access.hold8974",
    "u_access.hold8983",
    "u_access.hold9023",
    "u_access.hold9036",
    "u_access.hold9107",
    "u_access.hold9188",
    "u_access.hold9203",
    "u_queue.hold5611",
    "u_queue.hold5625",
    "u_queue.hold5627",
    "u_queue.hold5632",
    "u_queue.hold5635",
    "u_queue.hold5641",
    "u_queue.hold5652",
    "u_queue.hold5657",
    "u_queue.hold5661",
    "u_queue.hold5663",
    "u_queue.hold5665",
    "u_queue.hold5671",
    "u_queue.hold5675",
    "u_queue.hold5679",
    "u_queue.hold5680",
    "u_queue.hold5682",
    "u_queue.hold5687",
    "u_queue.hold5695",
    "u_queue.hold5699",
    "u_queue.hold5702",
    "u_queue.hold5705",
    "u_queue.hold5707",
    "u_queue.hold5710",
    "u_queue.hold5712",
    "u_queue.hold5713",
    "u_queue.hold5715",
    "u_queue.hold5728",
    "u_queue.hold5730",
    "u_queue.hold5735",
    "u_queue.hold5759",
    "u_queue.hold5765",
    "u_queue.hold5768",
    "u_queue.hold5775",
    "u_queue.hold5783",
    "u_queue.hold5784",
    "u_queue.hold5790",
    "u_queue.hold5800",
    "u_queue.hold5802",
    "u_queue.hold5804",
    "u_queue.hold5816",
    "u_queue.hold5818",
    "u_queue.hold5821",
    "u_queue.hold5828",
    "u_queue.hold5834",
    "u_queue.hold5838",
    "u_queue.hold5844",
    "u_queue.hold5851",
    "u_queue.hold5859",
    "u_queue.hold5861",
    "u_queue.hold5866",
    "u_queue.hold5873",
    "u_queue.hold5884",
    "u_queue.hold5886",
    "u_queue.hold5888",
    "u_queue.hold5892",
    "u_queue.hold5896",
    "u_queue.hold5898",
    "u_queue.hold5903",
    "u_queue.hold5912",
    "u_queue.hold5921",
    "u_queue.hold5929",
    "u_queue.hold5950",
    "u_queue.hold5962",
    "u_queue.hold5964",
    "u_queue.hold5979",
    "u_queue.hold5987",
    "u_queue.hold5996",
    "u_queue.hold6007",
    "u_queue.hold6015",
    "u_queue.hold6018",
    "u_queue.hold6028",
    "u_queue.hold6063",
    "u_queue.hold6070",
    "u_queue.hold6082",
    "u_queue.hold6083",
    "u_queue.hold6090",
    "u_queue.hold6118",
    "u_queue.hold6119",
    "u_queue.hold6123",
    "u_queue.hold6126",
    "u_queue.hold6130",
    "u_queue.hold6145",
    "u_queue.hold6158",
    "u_queue.hold6170",
    "u_queue.hold6176",
    "u_queue.hold6199",
    "u_queue.hold6207",
    "u_queue.hold6209",
    "u_queue.hold6213",
    "u_queue.hold6223",
    "u_queue.hold6293",
    "u_queue.hold6316",
    "u_queue.hold6346",
    "u_queue.hold6374",
    "u_queue.hold6398",
    "u_queue.hold6426",
    "u_queue.hold6451",
    "u_queue.hold6457",
    "u_queue.hold6467",
    "u_queue.hold6482",
    "u_queue.hold6580",
    "u_queue.hold6616",
    "u_queue.hold6633",
    "u_queue.hold6647",
    "u_queue.hold6815",
    "u_queue.hold6828",
    "u_queue.hold6951",
    "u_queue.hold6967",
    "u_queue.hold6999",
    "u_queue.hold7364",
    "u_queue.hold7641",
    "u_queue.hold7681",
    "u_queue.hold7692",
    "u_queue.hold7700",
    "u_queue.hold7743",
    "u_queue.hold7805",
    "u_queue.hold7841",
    "u_queue.hold8122",
    "u_queue.hold8553",
    "u_queue.hold8865",
    "u_queue.hold8903",
    # next drive: BUFx2_ASAP7_75t_SL
    "input149",
    "input154",
    "input160",
    "input182",
    "input187",
    "input192",
    "input193",
    "input200",
    "input214",
    "input216",
    "input217",
    "input218",
    "input219",
    "input225",
    "input226",
    "input229",
    "input277",
    "place3847",
    "place3951",
    "place4314",
    "place5080",
    "u_queue.place3868",
    "u_queue.place3869",
    "u_queue.place4355",
    "u_queue.place4361",
    "u_queue.place4371",
    "u_queue.place4372",
    "u_queue.place4399",
    "u_queue.place4421",
    "u_queue.place4480",
    "u_queue.place4549",
    "u_queue.place4559",
    "u_queue.place4611",
    "u_queue.place4966",
    "u_queue.place4975",
    "wire9202",
]
